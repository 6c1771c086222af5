// Link 2's receiver, the top's ingress registers and line assembler 2, behind the core reset flop.
module line_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_k,
  input  logic         room,
  input  logic         rx_hold,
  input  logic         rx_discard,
  input  logic         other_marks,      // marks of links 0, 1 and 3 at the shared gate
  input  logic         discard,
  input  logic         spare_valid,
  input  logic [7:0]   spare_block,
  input  logic         grant_request,
  output logic         cand_valid,
  output logic         cand_end,
  output logic         cand_urgent,
  output logic [6:0]   cand_flow,
  output logic [8:0]   cand_seq,
  output logic [127:0] cand_data,
  output logic [8:0]   cand_addr,
  output logic         cand_write,
  output logic         cand_link,
  output logic [7:0]   cand_link_block,
  output logic         cand_desc,
  output logic [31:0]  cand_queued_desc,
  output logic         spare_take,
  output logic [1:0]   open_packets,
  output logic [3:0]   open_blocks,
  output logic         ev_flush
);

  // CORE RESET
  // The core reset leaves the last flop of the top's reset chain, so it changes just after an
  // edge and is low for at least one edge. The run starts inside a reset.
  logic core_rst_n;

  initial core_rst_n = 1'b0;

  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  // RECEIVER
  logic        rxw_valid, rxw_first, rxw_end, rxw_good;
  logic [31:0] rxw_data;

  trk_link_rx u_rx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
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
    .ack_valid          (),
    .ack_type           (),
    .ack_param0         (),
    .ack_param1         (),
    .rcv_valid          (),
    .rcv_type           (),
    .rcv_param          (),
    .expected           (),
    .retry_stopped      (),
    .error_stopped      (),
    .ev_rx_packet       (),
    .ev_rx_error        (),
    .ev_retry           (),
    .ev_link_request    (),
    .ev_trunk_request   (),
    .ev_trunk_ack       (),
    .ev_trunk_done      (),
    .ev_trunk_finish    (),
    .ev_restart_discard ()
  );

  // INGRESS REGISTERS
  // The top's statements for one link. The marks gate is shared by the four links, so the
  // other links' marks stay as a free enable term.
  logic        rxw_valid_q, rxw_first_q, rxw_end_q, rxw_good_q;
  logic [31:0] rxw_data_q;
  logic        marks_clk;
  logic        ingress_clk;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      rxw_valid_q <= 1'b0;
    else
      rxw_valid_q <= rxw_valid;

  trk_clock_gate u_gate_marks (
    .clk       (clk),
    .enable    (~core_rst_n | other_marks |
                ({rxw_first, rxw_end, rxw_good, rxw_first_q, rxw_end_q, rxw_good_q} != '0)),
    .scan_en   (1'b0),
    .gated_clk (marks_clk)
  );

  always_ff @(posedge marks_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      rxw_first_q <= 1'b0;
      rxw_end_q   <= 1'b0;
      rxw_good_q  <= 1'b0;
    end else begin
      rxw_first_q <= rxw_first;
      rxw_end_q   <= rxw_end;
      rxw_good_q  <= rxw_good;
    end

  trk_clock_gate u_gate_ingress (
    .clk (clk), .enable (rxw_valid), .scan_en (1'b0), .gated_clk (ingress_clk)
  );

  always_ff @(posedge ingress_clk)
    rxw_data_q <= rxw_data;

  // ASSEMBLER
  logic        grant;
  logic [31:0] cand_desc_data;

  trk_line_assembler u_assembler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .in_valid        (rxw_valid_q),
    .in_data         (rxw_data_q),
    .in_first        (rxw_first_q),
    .in_end          (rxw_end_q),
    .in_good         (rxw_good_q),
    .discard         (discard),
    .spare_valid     (spare_valid),
    .spare_block     (spare_block),
    .grant           (grant),
    .cand_valid      (cand_valid),
    .cand_end        (cand_end),
    .cand_urgent     (cand_urgent),
    .cand_flow       (cand_flow),
    .cand_seq        (cand_seq),
    .cand_data       (cand_data),
    .cand_addr       (cand_addr),
    .cand_write      (cand_write),
    .cand_link       (cand_link),
    .cand_link_block (cand_link_block),
    .cand_desc       (cand_desc),
    .cand_desc_data  (cand_desc_data),
    .spare_take      (spare_take),
    .open_packets    (open_packets),
    .open_blocks     (open_blocks),
    .ev_flush        (ev_flush)
  );

  // READERS
  // The line writer grants only a valid candidate. The descriptor table and the head flops take
  // the descriptor word only under grant & cand_desc.
  assign grant            = grant_request & cand_valid;
  assign cand_queued_desc = (grant & cand_desc) ? cand_desc_data : 32'd0;

endmodule
