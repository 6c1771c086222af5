// Four-link Serial RapidIO trunk port with egress distribution and ingress resequencing.
module srio_trunk #(
  parameter int FLOWS = 32
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         link0_rx_valid,
  input  logic [31:0]  link0_rx_data,
  input  logic [3:0]   link0_rx_k,
  output logic         link0_tx_valid,
  input  logic         link0_tx_ready,
  output logic [31:0]  link0_tx_data,
  output logic [3:0]   link0_tx_k,

  input  logic         link1_rx_valid,
  input  logic [31:0]  link1_rx_data,
  input  logic [3:0]   link1_rx_k,
  output logic         link1_tx_valid,
  input  logic         link1_tx_ready,
  output logic [31:0]  link1_tx_data,
  output logic [3:0]   link1_tx_k,

  input  logic         link2_rx_valid,
  input  logic [31:0]  link2_rx_data,
  input  logic [3:0]   link2_rx_k,
  output logic         link2_tx_valid,
  input  logic         link2_tx_ready,
  output logic [31:0]  link2_tx_data,
  output logic [3:0]   link2_tx_k,

  input  logic         link3_rx_valid,
  input  logic [31:0]  link3_rx_data,
  input  logic [3:0]   link3_rx_k,
  output logic         link3_tx_valid,
  input  logic         link3_tx_ready,
  output logic [31:0]  link3_tx_data,
  output logic [3:0]   link3_tx_k,

  input  logic         fabric_in_valid,
  output logic         fabric_in_ready,
  input  logic         fabric_in_sop,
  input  logic         fabric_in_eop,
  input  logic [3:0]   fabric_in_empty,
  input  logic [127:0] fabric_in_data,

  output logic         fabric_out_valid,
  input  logic         fabric_out_ready,
  output logic         fabric_out_sop,
  output logic         fabric_out_eop,
  output logic [3:0]   fabric_out_empty,
  output logic [127:0] fabric_out_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // RESETS
  // Both chains bypass their synchronizers in test mode so that the reset pins stay controllable.
  logic core_stage2, core_stage3, core_stage4, core_stage5;
  logic core_rst_n, core_ready;
  logic axi_stage2, axi_reset_n;

  trk_sync u_core_sync (.clk(clk), .d(rst_n), .q(core_stage2));

  always_ff @(posedge clk) begin
    core_stage3 <= core_stage2;
    core_stage4 <= core_stage3;
    core_stage5 <= core_stage4;
  end

  assign core_rst_n = test_mode ? rst_n : core_stage5;

  // The AXI slave stops taking accesses three cycles before the core enters reset and
  // resumes only once the core has left it. All four stages take part, so that a reset pulse
  // shorter than the chain cannot reopen the slave while the core is still entering reset.
  // In test mode it follows the bypassed pin, as the core reset net does.
  assign core_ready = test_mode ? rst_n : core_stage2 & core_stage3 & core_stage4 & core_stage5;

  trk_sync u_axi_sync (.clk(axi_clk), .d(axi_rst_n), .q(axi_stage2));

  assign axi_reset_n = test_mode ? axi_rst_n : axi_stage2;

  // SCAN
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // CONFIGURATION
  logic [3:0]  link_enable;
  logic [15:0] hash_salt;
  logic [15:0] ack_timeout;
  logic [19:0] gap_timeout;
  logic [7:0]  link_bias;

  // TRUNK RESTART SIGNALS
  logic            restarting;
  logic            restart_flush;
  logic            dist_idle;
  logic            flush_done;
  logic            out_idle;
  logic [3:0]      link_up;
  logic [3:0]      restart_link;
  logic [3:0]      send_request, send_ack, send_done;
  logic [3:0]      await_restart, rx_discard, rx_hold;
  logic [3:0]      sent_request, sent_ack, sent_done, got_response;
  logic [3:0]      ev_link_request, ev_trunk_request, ev_trunk_ack, ev_trunk_done;
  logic [3:0]      ev_restart_discard;
  logic [7:0]      restart_status;
  logic [3:0][2:0] restart_flags;
  logic            ev_restart, ev_restart_timeout;
  logic [2:0]      ev_restart_flush;

  // DISTRIBUTOR
  logic         dist_valid;
  logic [1:0]   dist_link;
  logic [7:0]   dist_addr;
  logic         dist_sop, dist_eop;
  logic [3:0]   dist_empty;
  logic [127:0] dist_data;

  logic [3:0]      free_valid, free_valid_q;
  logic [3:0][4:0] free_words, free_words_q;

  trk_distributor #(.FLOWS(FLOWS)) u_dist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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
    .idle            (dist_idle),
    .dist_valid      (dist_valid),
    .dist_link       (dist_link),
    .dist_addr       (dist_addr),
    .dist_sop        (dist_sop),
    .dist_eop        (dist_eop),
    .dist_empty      (dist_empty),
    .dist_data       (dist_data)
  );

  // EGRESS CROSS-DIE REGISTER
  // Each link's ingest valid is decoded before the register, so nothing but wire follows it.
  logic         egress_valid;
  logic [3:0]   egress_link_valid;
  logic [1:0]   egress_link;
  logic [7:0]   egress_addr;
  logic         egress_sop, egress_eop;
  logic [3:0]   egress_empty;
  logic [127:0] egress_data;
  logic         egress_clk;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      egress_valid      <= 1'b0;
      egress_link_valid <= '0;
    end else begin
      egress_valid <= dist_valid;
      for (int n = 0; n < 4; n++)
        egress_link_valid[n] <= dist_valid && dist_link == 2'(n);
    end

  trk_clock_gate u_gate_egress (
    .clk (clk), .enable(dist_valid), .scan_en(scan_en), .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_link  <= dist_link;
    egress_addr  <= dist_addr;
    egress_sop   <= dist_sop;
    egress_eop   <= dist_eop;
    egress_empty <= dist_empty;
    egress_data  <= dist_data;
  end

  // RETRANSMIT STORE
  logic [3:0]       rd_req, rd_gnt, rd_valid;
  logic [3:0][8:0]  rd_row;
  logic [3:0][63:0] rd_data;

  trk_retry_store u_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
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

  // LINKS
  logic [3:0]       rxw_valid, rxw_first, rxw_end, rxw_good;
  logic [3:0][31:0] rxw_data;
  logic [3:0]       room, room_q;
  logic [3:0][31:0] link_status;
  logic [3:0]       ev_tx_packet, ev_rx_packet, ev_rx_error, ev_retry;
  logic [3:0][4:0]  ev_lost;

  trk_link u_link0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (link_enable[0]),
    .ack_timeout        (ack_timeout),
    .rx_valid           (link0_rx_valid),
    .rx_data            (link0_rx_data),
    .rx_k               (link0_rx_k),
    .tx_valid           (link0_tx_valid),
    .tx_data            (link0_tx_data),
    .tx_k               (link0_tx_k),
    .tx_ready           (link0_tx_ready),
    .in_valid           (egress_link_valid[0]),
    .in_sop             (egress_sop),
    .in_eop             (egress_eop),
    .in_empty           (egress_empty),
    .in_addr            (egress_addr),
    .in_data            (egress_data),
    .rd_req             (rd_req[0]),
    .rd_row             (rd_row[0]),
    .rd_gnt             (rd_gnt[0]),
    .rd_valid           (rd_valid[0]),
    .rd_data            (rd_data[0]),
    .free_valid         (free_valid[0]),
    .free_words         (free_words[0]),
    .rxw_valid          (rxw_valid[0]),
    .rxw_data           (rxw_data[0]),
    .rxw_first          (rxw_first[0]),
    .rxw_end            (rxw_end[0]),
    .rxw_good           (rxw_good[0]),
    .room               (room_q[0]),
    .status             (link_status[0]),
    .ev_tx_packet       (ev_tx_packet[0]),
    .ev_rx_packet       (ev_rx_packet[0]),
    .ev_rx_error        (ev_rx_error[0]),
    .ev_retry           (ev_retry[0]),
    .ev_lost            (ev_lost[0]),

    .restart_link       (restart_link[0]),
    .send_request       (send_request[0]),
    .send_ack           (send_ack[0]),
    .send_done          (send_done[0]),
    .hold_packets       (restarting),
    .await_restart      (await_restart[0]),
    .rx_discard         (rx_discard[0]),
    .rx_hold            (rx_hold[0]),
    .sent_request       (sent_request[0]),
    .sent_ack           (sent_ack[0]),
    .sent_done          (sent_done[0]),
    .got_response       (got_response[0]),
    .ev_link_request    (ev_link_request[0]),
    .ev_trunk_request   (ev_trunk_request[0]),
    .ev_trunk_ack       (ev_trunk_ack[0]),
    .ev_trunk_done      (ev_trunk_done[0]),
    .ev_restart_discard (ev_restart_discard[0])
  );

  trk_link u_link1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (link_enable[1]),
    .ack_timeout        (ack_timeout),
    .rx_valid           (link1_rx_valid),
    .rx_data            (link1_rx_data),
    .rx_k               (link1_rx_k),
    .tx_valid           (link1_tx_valid),
    .tx_data            (link1_tx_data),
    .tx_k               (link1_tx_k),
    .tx_ready           (link1_tx_ready),
    .in_valid           (egress_link_valid[1]),
    .in_sop             (egress_sop),
    .in_eop             (egress_eop),
    .in_empty           (egress_empty),
    .in_addr            (egress_addr),
    .in_data            (egress_data),
    .rd_req             (rd_req[1]),
    .rd_row             (rd_row[1]),
    .rd_gnt             (rd_gnt[1]),
    .rd_valid           (rd_valid[1]),
    .rd_data            (rd_data[1]),
    .free_valid         (free_valid[1]),
    .free_words         (free_words[1]),
    .rxw_valid          (rxw_valid[1]),
    .rxw_data           (rxw_data[1]),
    .rxw_first          (rxw_first[1]),
    .rxw_end            (rxw_end[1]),
    .rxw_good           (rxw_good[1]),
    .room               (room_q[1]),
    .status             (link_status[1]),
    .ev_tx_packet       (ev_tx_packet[1]),
    .ev_rx_packet       (ev_rx_packet[1]),
    .ev_rx_error        (ev_rx_error[1]),
    .ev_retry           (ev_retry[1]),
    .ev_lost            (ev_lost[1]),

    .restart_link       (restart_link[1]),
    .send_request       (send_request[1]),
    .send_ack           (send_ack[1]),
    .send_done          (send_done[1]),
    .hold_packets       (restarting),
    .await_restart      (await_restart[1]),
    .rx_discard         (rx_discard[1]),
    .rx_hold            (rx_hold[1]),
    .sent_request       (sent_request[1]),
    .sent_ack           (sent_ack[1]),
    .sent_done          (sent_done[1]),
    .got_response       (got_response[1]),
    .ev_link_request    (ev_link_request[1]),
    .ev_trunk_request   (ev_trunk_request[1]),
    .ev_trunk_ack       (ev_trunk_ack[1]),
    .ev_trunk_done      (ev_trunk_done[1]),
    .ev_restart_discard (ev_restart_discard[1])
  );

  trk_link u_link2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (link_enable[2]),
    .ack_timeout        (ack_timeout),
    .rx_valid           (link2_rx_valid),
    .rx_data            (link2_rx_data),
    .rx_k               (link2_rx_k),
    .tx_valid           (link2_tx_valid),
    .tx_data            (link2_tx_data),
    .tx_k               (link2_tx_k),
    .tx_ready           (link2_tx_ready),
    .in_valid           (egress_link_valid[2]),
    .in_sop             (egress_sop),
    .in_eop             (egress_eop),
    .in_empty           (egress_empty),
    .in_addr            (egress_addr),
    .in_data            (egress_data),
    .rd_req             (rd_req[2]),
    .rd_row             (rd_row[2]),
    .rd_gnt             (rd_gnt[2]),
    .rd_valid           (rd_valid[2]),
    .rd_data            (rd_data[2]),
    .free_valid         (free_valid[2]),
    .free_words         (free_words[2]),
    .rxw_valid          (rxw_valid[2]),
    .rxw_data           (rxw_data[2]),
    .rxw_first          (rxw_first[2]),
    .rxw_end            (rxw_end[2]),
    .rxw_good           (rxw_good[2]),
    .room               (room_q[2]),
    .status             (link_status[2]),
    .ev_tx_packet       (ev_tx_packet[2]),
    .ev_rx_packet       (ev_rx_packet[2]),
    .ev_rx_error        (ev_rx_error[2]),
    .ev_retry           (ev_retry[2]),
    .ev_lost            (ev_lost[2]),

    .restart_link       (restart_link[2]),
    .send_request       (send_request[2]),
    .send_ack           (send_ack[2]),
    .send_done          (send_done[2]),
    .hold_packets       (restarting),
    .await_restart      (await_restart[2]),
    .rx_discard         (rx_discard[2]),
    .rx_hold            (rx_hold[2]),
    .sent_request       (sent_request[2]),
    .sent_ack           (sent_ack[2]),
    .sent_done          (sent_done[2]),
    .got_response       (got_response[2]),
    .ev_link_request    (ev_link_request[2]),
    .ev_trunk_request   (ev_trunk_request[2]),
    .ev_trunk_ack       (ev_trunk_ack[2]),
    .ev_trunk_done      (ev_trunk_done[2]),
    .ev_restart_discard (ev_restart_discard[2])
  );

  trk_link u_link3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (link_enable[3]),
    .ack_timeout        (ack_timeout),
    .rx_valid           (link3_rx_valid),
    .rx_data            (link3_rx_data),
    .rx_k               (link3_rx_k),
    .tx_valid           (link3_tx_valid),
    .tx_data            (link3_tx_data),
    .tx_k               (link3_tx_k),
    .tx_ready           (link3_tx_ready),
    .in_valid           (egress_link_valid[3]),
    .in_sop             (egress_sop),
    .in_eop             (egress_eop),
    .in_empty           (egress_empty),
    .in_addr            (egress_addr),
    .in_data            (egress_data),
    .rd_req             (rd_req[3]),
    .rd_row             (rd_row[3]),
    .rd_gnt             (rd_gnt[3]),
    .rd_valid           (rd_valid[3]),
    .rd_data            (rd_data[3]),
    .free_valid         (free_valid[3]),
    .free_words         (free_words[3]),
    .rxw_valid          (rxw_valid[3]),
    .rxw_data           (rxw_data[3]),
    .rxw_first          (rxw_first[3]),
    .rxw_end            (rxw_end[3]),
    .rxw_good           (rxw_good[3]),
    .room               (room_q[3]),
    .status             (link_status[3]),
    .ev_tx_packet       (ev_tx_packet[3]),
    .ev_rx_packet       (ev_rx_packet[3]),
    .ev_rx_error        (ev_rx_error[3]),
    .ev_retry           (ev_retry[3]),
    .ev_lost            (ev_lost[3]),

    .restart_link       (restart_link[3]),
    .send_request       (send_request[3]),
    .send_ack           (send_ack[3]),
    .send_done          (send_done[3]),
    .hold_packets       (restarting),
    .await_restart      (await_restart[3]),
    .rx_discard         (rx_discard[3]),
    .rx_hold            (rx_hold[3]),
    .sent_request       (sent_request[3]),
    .sent_ack           (sent_ack[3]),
    .sent_done          (sent_done[3]),
    .got_response       (got_response[3]),
    .ev_link_request    (ev_link_request[3]),
    .ev_trunk_request   (ev_trunk_request[3]),
    .ev_trunk_ack       (ev_trunk_ack[3]),
    .ev_trunk_done      (ev_trunk_done[3]),
    .ev_restart_discard (ev_restart_discard[3])
  );

  // INGRESS CROSS-DIE REGISTERS
  logic [3:0]       rxw_valid_q, rxw_first_q, rxw_end_q, rxw_good_q;
  logic [3:0][31:0] rxw_data_q;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) begin
      rxw_valid_q  <= '0;
      rxw_first_q  <= '0;
      rxw_end_q    <= '0;
      rxw_good_q   <= '0;
      room_q       <= '0;
      free_valid_q <= '0;
      free_words_q <= '0;
    end else begin
      rxw_valid_q  <= rxw_valid;
      rxw_first_q  <= rxw_first;
      rxw_end_q    <= rxw_end;
      rxw_good_q   <= rxw_good;
      room_q       <= room;
      free_valid_q <= free_valid;
      free_words_q <= free_words;
    end

  for (genvar n = 0; n < 4; n++) begin : g_ingress
    logic        ingress_clk;
    logic [31:0] data;

    trk_clock_gate u_gate_ingress (
      .clk (clk), .enable(rxw_valid[n]), .scan_en(scan_en), .gated_clk(ingress_clk)
    );

    always_ff @(posedge ingress_clk)
      data <= rxw_data[n];

    assign rxw_data_q[n] = data;
  end

  // RESEQUENCER
  logic ev_gap, ev_late, ev_out_packet;

  trk_resequencer #(.FLOWS(FLOWS)) u_reseq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rxw_valid        (rxw_valid_q),
    .rxw_data         (rxw_data_q),
    .rxw_first        (rxw_first_q),
    .rxw_end          (rxw_end_q),
    .rxw_good         (rxw_good_q),
    .room             (room),
    .fabric_out_valid (fabric_out_valid),
    .fabric_out_sop   (fabric_out_sop),
    .fabric_out_eop   (fabric_out_eop),
    .fabric_out_empty (fabric_out_empty),
    .fabric_out_data  (fabric_out_data),
    .fabric_out_ready (fabric_out_ready),
    .gap_timeout      (gap_timeout),
    .restart_hold     (restarting),
    .flush            (restart_flush),
    .flush_done       (flush_done),
    .out_idle         (out_idle),
    .ev_gap           (ev_gap),
    .ev_late          (ev_late),
    .ev_out_packet    (ev_out_packet),
    .ev_flush         (ev_restart_flush)
  );

  // TRUNK RESTART
  // Every stamped packet must have reached its link before the links restart, so the
  // egress cross-die register is empty as well.
  always_comb
    for (int n = 0; n < 4; n++)
      link_up[n] = link_status[n][24];

  trk_restart u_restart (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .link_enable      (link_enable),
    .link_up          (link_up),
    .gap_timeout      (gap_timeout),
    .sent_request     (sent_request),
    .sent_ack         (sent_ack),
    .sent_done        (sent_done),
    .got_response     (got_response),
    .ev_link_request  (ev_link_request),
    .ev_trunk_request (ev_trunk_request),
    .ev_trunk_ack     (ev_trunk_ack),
    .ev_trunk_done    (ev_trunk_done),
    .dist_idle        (dist_idle & ~egress_valid),
    .flush_done       (flush_done),
    .out_idle         (out_idle),
    .restarting       (restarting),
    .flush            (restart_flush),
    .restart_link     (restart_link),
    .send_request     (send_request),
    .send_ack         (send_ack),
    .send_done        (send_done),
    .await_restart    (await_restart),
    .rx_discard       (rx_discard),
    .rx_hold          (rx_hold),
    .status           (restart_status),
    .link_flags       (restart_flags),
    .ev_restart       (ev_restart),
    .ev_timeout       (ev_restart_timeout)
  );

  // REGISTERS
  logic         csr_req, csr_write, csr_ack;
  logic [11:2]  csr_addr;
  logic [31:0]  csr_wdata, csr_rdata;
  logic [3:0]   csr_wstrb;

  trk_csr #(.FLOWS(FLOWS)) u_csr (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .req                (csr_req),
    .write              (csr_write),
    .addr               (csr_addr),
    .wdata              (csr_wdata),
    .wstrb              (csr_wstrb),
    .ack                (csr_ack),
    .rdata              (csr_rdata),
    .link_enable        (link_enable),
    .hash_salt          (hash_salt),
    .ack_timeout        (ack_timeout),
    .gap_timeout        (gap_timeout),
    .link_bias          (link_bias),
    .link_status        (link_status),
    .ev_tx_packet       (ev_tx_packet),
    .ev_rx_packet       (ev_rx_packet),
    .ev_rx_error        (ev_rx_error),
    .ev_retry           (ev_retry),
    .ev_lost            (ev_lost),
    .ev_gap             (ev_gap),
    .ev_late            (ev_late),
    .ev_out_packet      (ev_out_packet),
    .restart_status     (restart_status),
    .restart_flags      (restart_flags),
    .ev_restart         (ev_restart),
    .ev_restart_discard (ev_restart_discard),
    .ev_restart_flush   (ev_restart_flush),
    .ev_restart_timeout (ev_restart_timeout)
  );

  trk_axi_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_reset_n),
    .core_ready    (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (csr_req),
    .write         (csr_write),
    .addr          (csr_addr),
    .wdata         (csr_wdata),
    .wstrb         (csr_wstrb),
    .ack           (csr_ack),
    .rdata         (csr_rdata)
  );

endmodule
