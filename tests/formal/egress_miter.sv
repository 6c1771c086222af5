// Original and mutated store read units on common inputs, with a watched beat of link 0.
`include "release.svh"

module egress_miter (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           fabric_in_valid,
  input  logic           fabric_in_sop,
  input  logic           fabric_in_eop,
  input  logic [3:0]     fabric_in_empty,
  input  logic [127:0]   fabric_in_data,
  input  logic [3:0]     link_enable,
  input  logic [15:0]    hash_salt,
  input  logic [7:0]     link_bias,
  input  logic [3:0]     free_valid_q,
  input  logic [19:0]    free_words_q,
  input  logic           restarting,
  input  logic           restart_flush,
  input  logic [15:0]    ack_timeout,
  input  logic           tx_ready,
  input  logic           ack_valid,
  input  logic [2:0]     ack_type,
  input  logic [4:0]     ack_param0,
  input  logic [4:0]     ack_param1,
  input  logic           rcv_valid,
  input  logic [2:0]     rcv_type,
  input  logic [4:0]     rcv_param,
  input  logic [4:0]     rx_expected,
  input  logic           restart_link,
  input  logic           await_restart,
  input  logic           send_request,
  input  logic           send_ack,
  input  logic           send_done,
  input  logic           send_finish,
`ifdef RELEASE_14
  input  logic           request_again,
  input  logic [2:0]     other_link_up,
`endif
  input  logic [2:0]     other_rd_req,
  input  logic [26:0]    other_rd_row,
  input  logic [255:0]   shared_rdata,     // DOUT of both designs
  input  logic [255:0]   gold_rdata,       // DOUT of a stale read of the watched beat, per design
  input  logic [255:0]   gate_rdata,
  input  logic [7:0]     watch_addr
);

  // OUTPUTS OF BOTH DESIGNS
  // The order is that of the unit's output ports.
  localparam int COMPARED = 1 + 1 + 4 + 4 + 1 + 32 + 4 + 1 + 9 + 1 + 5 + 4 + 1 + 5 + 5 + 1 + 1 + 1
                            + 1 + 5
`ifdef RELEASE_14
                            + 2
`endif
                            ;

  logic [COMPARED-1:0] gold_out, gate_out;
  logic [3:0]          gold_enable, gate_enable;
  logic [3:0]          gold_write, gate_write;
  logic [35:0]         gold_address, gate_address;
  logic [255:0]        gold_wdata, gate_wdata;
  logic                gold_reset_n, gate_reset_n;
  logic                gold_store_write, gate_store_write;
  logic [1:0]          gold_write_link, gate_write_link;
  logic [7:0]          gold_write_addr, gate_write_addr;
  logic [255:0]        gold_dout, gate_dout;

  gold_unit gold (
    .clk, .rst_n, .fabric_in_valid, .fabric_in_sop, .fabric_in_eop, .fabric_in_empty,
    .fabric_in_data, .link_enable, .hash_salt, .link_bias, .free_valid_q, .free_words_q,
    .restarting, .restart_flush, .ack_timeout, .tx_ready, .ack_valid, .ack_type, .ack_param0,
    .ack_param1, .rcv_valid, .rcv_type, .rcv_param, .rx_expected, .restart_link,
    .await_restart, .send_request, .send_ack, .send_done, .send_finish,
`ifdef RELEASE_14
    .request_again, .other_link_up,
    .dist_drop     (gold_out[COMPARED-1]),
    .ev_early      (gold_out[COMPARED-2]),
`endif
    .other_rd_req, .other_rd_row,
    .macro_rdata      (gold_dout),
    .fabric_in_ready  (gold_out[0]),
    .dist_idle        (gold_out[1]),
    .rd_gnt           (gold_out[5:2]),
    .rd_valid         (gold_out[9:6]),
    .tx_valid         (gold_out[10]),
    .tx_data          (gold_out[42:11]),
    .tx_k             (gold_out[46:43]),
    .tx_rd_req        (gold_out[47]),
    .tx_rd_row        (gold_out[56:48]),
    .tx_free_valid    (gold_out[57]),
    .tx_free_words    (gold_out[62:58]),
    .sent_request     (gold_out[63]),
    .sent_ack         (gold_out[64]),
    .sent_done        (gold_out[65]),
    .sent_finish      (gold_out[66]),
    .took_response    (gold_out[67]),
    .next_ackid       (gold_out[72:68]),
    .oldest_ackid     (gold_out[77:73]),
    .link_up          (gold_out[78]),
    .link_enabled     (gold_out[79]),
    .wait_response    (gold_out[80]),
    .ev_tx_packet     (gold_out[81]),
    .ev_lost          (gold_out[86:82]),
    .macro_enable     (gold_enable),
    .macro_write      (gold_write),
    .macro_address    (gold_address),
    .macro_wdata      (gold_wdata),
    .core_reset_n     (gold_reset_n),
    .store_write      (gold_store_write),
    .store_write_link (gold_write_link),
    .store_write_addr (gold_write_addr)
  );

  gate_unit gate (
    .clk, .rst_n, .fabric_in_valid, .fabric_in_sop, .fabric_in_eop, .fabric_in_empty,
    .fabric_in_data, .link_enable, .hash_salt, .link_bias, .free_valid_q, .free_words_q,
    .restarting, .restart_flush, .ack_timeout, .tx_ready, .ack_valid, .ack_type, .ack_param0,
    .ack_param1, .rcv_valid, .rcv_type, .rcv_param, .rx_expected, .restart_link,
    .await_restart, .send_request, .send_ack, .send_done, .send_finish,
`ifdef RELEASE_14
    .request_again, .other_link_up,
    .dist_drop     (gate_out[COMPARED-1]),
    .ev_early      (gate_out[COMPARED-2]),
`endif
    .other_rd_req, .other_rd_row,
    .macro_rdata      (gate_dout),
    .fabric_in_ready  (gate_out[0]),
    .dist_idle        (gate_out[1]),
    .rd_gnt           (gate_out[5:2]),
    .rd_valid         (gate_out[9:6]),
    .tx_valid         (gate_out[10]),
    .tx_data          (gate_out[42:11]),
    .tx_k             (gate_out[46:43]),
    .tx_rd_req        (gate_out[47]),
    .tx_rd_row        (gate_out[56:48]),
    .tx_free_valid    (gate_out[57]),
    .tx_free_words    (gate_out[62:58]),
    .sent_request     (gate_out[63]),
    .sent_ack         (gate_out[64]),
    .sent_done        (gate_out[65]),
    .sent_finish      (gate_out[66]),
    .took_response    (gate_out[67]),
    .next_ackid       (gate_out[72:68]),
    .oldest_ackid     (gate_out[77:73]),
    .link_up          (gate_out[78]),
    .link_enabled     (gate_out[79]),
    .wait_response    (gate_out[80]),
    .ev_tx_packet     (gate_out[81]),
    .ev_lost          (gate_out[86:82]),
    .macro_enable     (gate_enable),
    .macro_write      (gate_write),
    .macro_address    (gate_address),
    .macro_wdata      (gate_wdata),
    .core_reset_n     (gate_reset_n),
    .store_write      (gate_store_write),
    .store_write_link (gate_write_link),
    .store_write_addr (gate_write_addr)
  );

  // WATCHED BEAT
  // Beat a of link 0 fills rows 2a and 2a+1 of the link, in macros 2a[0] and 2a[0]+1. The
  // flag clears in every core reset and sets with a write of the beat outside it.
  logic [7:0] watch;
  logic       first;
  logic       written;

  initial first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
    watch <= watch_addr;
  end

  always @*
    if (!first)
      assume (watch_addr == watch);

  always @(posedge clk)
    if (!gold_reset_n)
      written <= 1'b0;
    else if (gold_store_write && gold_write_link == 2'd0 && gold_write_addr == watch_addr)
      written <= 1'b1;

  // READ DATA
  // A macro drives DOUT in the cycle after the read edge. A read of the watched beat before it
  // is written again gives each design data of its own, and every other read gives both the
  // same data. Rows written since the reset hold the same data in both, because the macro pins
  // are compared outside the reset.
  logic       stale_read;
  logic [3:0] stale_macro;

  assign stale_read = gold_reset_n && gold_out[47] && gold_out[2] && gold_out[56:49] == watch_addr &&
                      !written;

  always @(posedge clk)
    if (!gold_reset_n)
      stale_macro <= 4'b0000;
    else
      stale_macro <= {4{stale_read}} & (4'b0001 << gold_out[49:48]);

  always @* begin
    for (int m = 0; m < 4; m++) begin
      gold_dout[64*m +: 64] = stale_macro[m] ? gold_rdata[64*m +: 64] : shared_rdata[64*m +: 64];
      gate_dout[64*m +: 64] = stale_macro[m] ? gate_rdata[64*m +: 64] : shared_rdata[64*m +: 64];
    end
  end

  // COMPARISON
  // The output register loads the FIFO head while nothing is sent, so the link word is
  // compared only while it is valid. Outside the reset the macro pins are compared where the
  // macro takes them.
  logic [COMPARED-1:0] word_mask;

  assign word_mask = gold_out[10] ? {COMPARED{1'b1}} : ~({{(COMPARED-47){1'b0}}, 36'hF_FFFF_FFFF, 11'd0});

  always @* begin
    assert ((gold_out & word_mask) == (gate_out & word_mask));
    assert (gold_reset_n == gate_reset_n);
    if (gold_reset_n) begin
      assert (gold_enable == gate_enable);
      for (int m = 0; m < 4; m++) begin
        if (gold_enable[m]) begin
          assert (gold_write[m] == gate_write[m]);
          assert (gold_address[9*m +: 9] == gate_address[9*m +: 9]);
        end
        if (gold_enable[m] && gold_write[m])
          assert (gold_wdata[64*m +: 64] == gate_wdata[64*m +: 64]);
      end
    end
  end

endmodule
