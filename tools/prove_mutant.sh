#!/bin/bash
set -u

if [ $# -lt 6 ]; then
  echo "usage: $0 WORK MODULE FILE LINE OLD NEW [PARAM=VALUE ...]" >&2
  echo "  environment: PROVE_WRAPPER (masked_line, masked_desc, link_line, tx_restart, tx_masked, egress_register, free_list, ingress_line), PROVE_CLOCKS, PROVE_RESETS," >&2
  echo "  PROVE_RESET_CYCLES, PROVE_CONSTANTS, PROVE_UNSET, PROVE_THREADS, PROVE_WALL, PROVE_DESIGN, PROVE_EDITS" >&2
  echo "  exit 0 only for a proof of equivalence" >&2
  exit 2
fi
work=$1
module=$2
file=$3
line=$4
old=$5
new=$6
shift 6

root=${PROVE_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  sram_libs="$sram_libs --lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
params=""
for setting in "$@"; do
  params="$params -G $setting"
done

# SOURCES
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant" "$work/in"
work=$(readlink -f "$work")
# PROVE_DESIGN names another design description, such as that of a patched copy, whose file
# names count from the project's root.
design=${PROVE_DESIGN:-design.json}
sources=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 2
for source in $sources; do
  cp "$root/$source" "$work/golden/"
  cp "$root/$source" "$work/mutant/"
done

# OBSERVATION WRAPPERS
# masked_line: the assembler with cand_data seen only while cand_write is high, as the bank
# write takes it. free_list: the buffer manager with its free-list memory, modelled with both
# ports writing, so that only what the memory holds and returns is compared. ingress_line: one
# link's ingress cross-die registers of the top in front of an assembler, whose outputs are
# compared as in masked_line; the mutation is then given on the wrapper's own lines.
top=$module
held="constants: {${PROVE_CONSTANTS:-scan_en: 0}}"
case ${PROVE_WRAPPER:-none} in
  none) ;;
  masked_line)
    top=prove_masked_line
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_masked_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_first,
  input  logic         in_end,
  input  logic         in_good,
  input  logic         discard,
  input  logic         spare_valid,
  input  logic [7:0]   spare_block,
  input  logic         grant_request,
  output logic         cand_valid,
  output logic         cand_end,
  output logic         cand_urgent,
  output logic [6:0]   cand_flow,
  output logic [8:0]   cand_seq,
  output logic [127:0] cand_written_data,
  output logic [8:0]   cand_addr,
  output logic         cand_write,
  output logic         cand_link,
  output logic [7:0]   cand_link_block,
  output logic         cand_desc,
  output logic [31:0]  cand_desc_data,
  output logic         spare_take,
  output logic [1:0]   open_packets,
  output logic [3:0]   open_blocks,
  output logic         ev_flush
);
  logic [127:0] cand_data;
  logic         grant;

  trk_line_assembler u_assembler (.*);

  // The line writer grants only a valid candidate.
  assign grant = grant_request & cand_valid;

  assign cand_written_data = cand_write ? cand_data : 128'd0;
endmodule
EOF
    ;;
  masked_desc)
    top=prove_masked_desc
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_masked_desc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_first,
  input  logic         in_end,
  input  logic         in_good,
  input  logic         discard,
  input  logic         spare_valid,
  input  logic [7:0]   spare_block,
  input  logic         grant_request,
  output logic         cand_valid,
  output logic         cand_end,
  output logic         cand_urgent,
  output logic [6:0]   cand_flow,
  output logic [8:0]   cand_seq,
  output logic [127:0] cand_written_data,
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
  logic [127:0] cand_data;
  logic         grant;
  logic [31:0]  cand_desc_data;

  trk_line_assembler u_assembler (.*);

  // The line writer grants only a valid candidate.
  assign grant = grant_request & cand_valid;

  assign cand_written_data = cand_write ? cand_data : 128'd0;

  // The descriptor queues take the word only with a granted descriptor.
  assign cand_queued_desc = (grant & cand_desc) ? cand_desc_data : 32'd0;
endmodule
EOF
    ;;
  link_line)
    top=prove_link_line
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_link_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  input  logic [3:0]   rx_k,
  input  logic         room,
  input  logic         rx_hold,
  input  logic         rx_discard,
  input  logic         discard,
  input  logic         spare_valid,
  input  logic [7:0]   spare_block,
  input  logic         grant_request,
  output logic         cand_valid,
  output logic         cand_end,
  output logic         cand_urgent,
  output logic [6:0]   cand_flow,
  output logic [8:0]   cand_seq,
  output logic [127:0] cand_written_data,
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
  logic         rxw_valid, rxw_first, rxw_end, rxw_good;
  logic [31:0]  rxw_data;
  logic         rxw_valid_q, rxw_first_q, rxw_end_q, rxw_good_q;
  logic [31:0]  rxw_data_q;
  logic [127:0] cand_data;
  logic [31:0]  cand_desc_data;
  logic         grant;

  // The link receiver gives the assembler only the mark sequences that a link can send.
  trk_link_rx u_rx (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .enable (enable),
    .rx_valid (rx_valid), .rx_data (rx_data), .rx_k (rx_k), .room (room),
    .rx_hold (rx_hold), .rx_discard (rx_discard),
    .rxw_valid (rxw_valid), .rxw_data (rxw_data), .rxw_first (rxw_first),
    .rxw_end (rxw_end), .rxw_good (rxw_good),
    .ack_valid (), .ack_type (), .ack_param0 (), .ack_param1 (),
    .rcv_valid (), .rcv_type (), .rcv_param (),
    .expected (), .retry_stopped (), .error_stopped (),
    .ev_rx_packet (), .ev_rx_error (), .ev_retry (), .ev_link_request (),
    .ev_trunk_request (), .ev_trunk_ack (), .ev_trunk_done (), .ev_trunk_finish (),
    .ev_restart_discard ()
  );

  // The top's ingress registers for one link, with their clock gates written as load enables.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rxw_valid_q <= 1'b0;
      rxw_first_q <= 1'b0;
      rxw_end_q   <= 1'b0;
      rxw_good_q  <= 1'b0;
    end else begin
      rxw_valid_q <= rxw_valid;
      rxw_first_q <= rxw_first;
      rxw_end_q   <= rxw_end;
      rxw_good_q  <= rxw_good;
    end

  always_ff @(posedge clk)
    if (rxw_valid)
      rxw_data_q <= rxw_data;

  trk_line_assembler u_assembler (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_valid (rxw_valid_q), .in_data (rxw_data_q), .in_first (rxw_first_q),
    .in_end (rxw_end_q), .in_good (rxw_good_q), .discard (discard),
    .spare_valid (spare_valid), .spare_block (spare_block), .grant (grant),
    .cand_valid (cand_valid), .cand_end (cand_end), .cand_urgent (cand_urgent),
    .cand_flow (cand_flow), .cand_seq (cand_seq), .cand_data (cand_data),
    .cand_addr (cand_addr), .cand_write (cand_write), .cand_link (cand_link),
    .cand_link_block (cand_link_block), .cand_desc (cand_desc),
    .cand_desc_data (cand_desc_data), .spare_take (spare_take),
    .open_packets (open_packets), .open_blocks (open_blocks), .ev_flush (ev_flush)
  );

  // The line writer grants only a valid candidate and writes the data only with cand_write.
  // The descriptor queues take the word only with a granted descriptor.
  assign grant             = grant_request & cand_valid;
  assign cand_written_data = cand_write ? cand_data : 128'd0;
  assign cand_queued_desc  = (grant & cand_desc) ? cand_desc_data : 32'd0;
endmodule
EOF
    ;;
  tx_restart)
    top=prove_tx_restart
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_tx_restart (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [15:0]      ack_timeout,
  output logic             tx_valid,
  output logic [31:0]      tx_data,
  output logic [3:0]       tx_k,
  input  logic             tx_ready,
  input  logic             in_valid,
  input  logic             in_sop,
  input  logic             in_eop,
  input  logic [3:0]       in_empty,
  input  logic [7:0]       in_addr,
  input  logic [127:0]     in_data,
  output logic             rd_req,
  output logic [8:0]       rd_row,
  input  logic             rd_gnt,
  input  logic             rd_valid,
  input  logic [63:0]      rd_data,
  output logic             free_valid,
  output logic [4:0]       free_words,
  input  logic             ack_valid,
  input  logic [2:0]       ack_type,
  input  logic [4:0]       ack_param0,
  input  logic [4:0]       ack_param1,
  input  logic             rcv_valid,
  input  logic [2:0]       rcv_type,
  input  logic [4:0]       rcv_param,
  input  logic [4:0]       rx_expected,
  input  logic             restart_link,
  input  logic             hold_packets,
  input  logic             await_restart,
  input  logic             send_request,
  input  logic             send_ack,
  input  logic             send_done,
  input  logic             send_finish,
  output logic             sent_request,
  output logic             sent_ack,
  output logic             sent_done,
  output logic             sent_finish,
  output logic [4:0]       next_ackid,
  output logic [4:0]       oldest_ackid,
  output logic             link_up,
  output logic             link_enabled,
  output logic             wait_response,
  output logic             ev_tx_packet,
  output logic [4:0]       ev_lost,
  input  logic [3:0]       r_link_enable,
  input  logic [3:0]       r_link_up,
  input  logic [19:0]      r_gap_timeout,
  input  logic [3:0]       r_sent_request,
  input  logic [3:0]       r_sent_ack,
  input  logic [3:0]       r_sent_done,
  input  logic [3:0]       r_sent_finish,
  input  logic [3:0]       r_got_response,
  input  logic [3:0]       r_ev_link_request,
  input  logic [3:0]       r_ev_trunk_request,
  input  logic [3:0]       r_ev_trunk_ack,
  input  logic [3:0]       r_ev_trunk_done,
  input  logic [3:0]       r_ev_trunk_finish,
  input  logic             r_dist_idle,
  input  logic             r_flush_done,
  input  logic             r_out_idle,
  output logic             r_restarting,
  output logic             r_flush,
  output logic [3:0]       r_restart_link,
  output logic [3:0]       r_send_request,
  output logic [3:0]       r_send_ack,
  output logic [3:0]       r_send_done,
  output logic [3:0]       r_send_finish,
  output logic [3:0]       r_await_restart,
  output logic [3:0]       r_rx_discard,
  output logic [3:0]       r_rx_hold,
  output logic [7:0]       r_status,
  output logic [3:0][2:0]  r_link_flags,
  output logic             r_ev_restart,
  output logic             r_ev_timeout
);
  logic took_response;
  logic core_rst_n;

  // The core reset leaves the last flop of the top's reset chain, so it falls and rises just
  // after a clock edge and is low for at least one edge.
  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  trk_link_tx u_tx (.rst_n (core_rst_n), .*);

  // The transmitter is link 1, whose took_response reaches the restart controller alone.
  // Every other input of the controller is left free.
  trk_restart u_restart (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .link_enable (r_link_enable), .link_up (r_link_up), .gap_timeout (r_gap_timeout),
    .sent_request (r_sent_request), .sent_ack (r_sent_ack), .sent_done (r_sent_done),
    .sent_finish (r_sent_finish),
    .got_response ({r_got_response[3:2], took_response, r_got_response[0]}),
    .ev_link_request (r_ev_link_request), .ev_trunk_request (r_ev_trunk_request),
    .ev_trunk_ack (r_ev_trunk_ack), .ev_trunk_done (r_ev_trunk_done),
    .ev_trunk_finish (r_ev_trunk_finish),
    .dist_idle (r_dist_idle), .flush_done (r_flush_done), .out_idle (r_out_idle),
    .restarting (r_restarting), .flush (r_flush), .restart_link (r_restart_link),
    .send_request (r_send_request), .send_ack (r_send_ack), .send_done (r_send_done),
    .send_finish (r_send_finish), .await_restart (r_await_restart),
    .rx_discard (r_rx_discard), .rx_hold (r_rx_hold), .status (r_status),
    .link_flags (r_link_flags), .ev_restart (r_ev_restart), .ev_timeout (r_ev_timeout)
  );
endmodule
EOF
    ;;
  tx_masked)
    top=prove_tx_masked
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_tx_masked (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [15:0]      ack_timeout,
  output logic             tx_valid,
  output logic [31:0]      tx_data,
  output logic [3:0]       tx_k,
  input  logic             tx_ready,
  input  logic             in_valid,
  input  logic             in_sop,
  input  logic             in_eop,
  input  logic [3:0]       in_empty,
  input  logic [7:0]       in_addr,
  input  logic [127:0]     in_data,
  output logic             rd_req,
  output logic [8:0]       rd_row,
  input  logic             rd_gnt,
  input  logic             rd_valid,
  input  logic [63:0]      rd_data,
  output logic             free_valid,
  output logic [4:0]       free_words,
  input  logic             ack_valid,
  input  logic [2:0]       ack_type,
  input  logic [4:0]       ack_param0,
  input  logic [4:0]       ack_param1,
  input  logic             rcv_valid,
  input  logic [2:0]       rcv_type,
  input  logic [4:0]       rcv_param,
  input  logic [4:0]       rx_expected,
  input  logic             restart_link,
  input  logic             hold_packets,
  input  logic             await_restart,
  input  logic             send_request,
  input  logic             send_ack,
  input  logic             send_done,
  input  logic             send_finish,
  output logic             sent_request,
  output logic             sent_ack,
  output logic             sent_done,
  output logic             sent_finish,
  output logic [4:0]       next_ackid,
  output logic [4:0]       oldest_ackid,
  output logic             link_up,
  output logic             link_enabled,
  output logic             wait_response,
  output logic             ev_tx_packet,
  output logic [4:0]       ev_lost,
  output logic             took_response_in_core
);
  logic took_response;
  logic core_rst_n;

  // The core reset leaves the last flop of the top's reset chain, so it falls and rises just
  // after a clock edge and is low for at least one edge.
  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  trk_link_tx u_tx (.rst_n (core_rst_n), .*);

  // The restart controller reads took_response alone, and its registers stay at their reset
  // values while the core reset is low, so only the value outside the reset is seen.
  assign took_response_in_core = took_response & core_rst_n;
endmodule
EOF
    ;;
  egress_register)
    top=prove_egress_register
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_egress_register (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       advance,
  input  logic [1:0] dist_link,
  output logic       valid_in_core,
  output logic [3:0] egress_link_valid
);
  logic core_rst_n;
  logic dist_valid;
  logic egress_valid;
  logic egress_valid_clk;

  always_ff @(posedge clk)
    core_rst_n <= rst_n;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) dist_valid <= 1'b0;
    else             dist_valid <= advance;

  trk_clock_gate u_gate_egress_valid (
    .clk       (clk),
    .enable    (~core_rst_n | dist_valid | egress_valid | (egress_link_valid != '0)),
    .scan_en   (scan_en),
    .gated_clk (egress_valid_clk)
  );

  always_ff @(posedge egress_valid_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      egress_valid      <= 1'b0;
      egress_link_valid <= '0;
    end else begin
      egress_valid <= dist_valid;
      for (int n = 0; n < 4; n++)
        egress_link_valid[n] <= dist_valid && dist_link == 2'(n);
    end

  assign valid_in_core = egress_valid & core_rst_n;
endmodule
EOF
    ;;
  free_list)
    top=prove_free_list
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_free_list (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic [3:0]       spare_valid,
  output logic [3:0][7:0]  spare_block,
  input  logic [3:0]       spare_take,
  input  logic [3:0][1:0]  open_packets,
  input  logic [3:0][3:0]  open_blocks,
  input  logic [3:0][6:0]  queued,
  output logic [3:0]       room,
  input  logic             link_we,
  input  logic [7:0]       link_addr,
  input  logic [7:0]       link_data,
  input  logic [3:0]       link_grant,
  input  logic [3:0]       link_cand,
  input  logic [3:0][7:0]  link_cand_block,
  input  logic             reader_link_read,
  input  logic [7:0]       reader_link_addr,
  output logic [7:0]       link_rdata,
  input  logic             reader_free,
  input  logic [7:0]       reader_free_block,
  input  logic [1:0]       reader_free_link,
  output logic             push_full,
  input  logic             drop_valid,
  input  logic [7:0]       drop_block,
  input  logic [7:0]       drop_length,
  input  logic [1:0]       drop_link,
  output logic             walker_ready
);
  logic        free_a_en;
  logic [7:0]  free_a_addr;
  logic [15:0] free_a_wdata;
  logic [15:0] free_a_mask;
  logic        free_b_en;
  logic        free_b_we;
  logic [7:0]  free_b_addr;
  logic [15:0] free_b_wdata;
  logic [15:0] free_b_mask;
  logic [15:0] free_b_rdata;
  logic [15:0] memory [256];

  trk_buffer_manager u_buffers (.*);

  // Port A always writes. Port B reads or writes, and its output holds over a write.
  always_ff @(posedge clk) begin
    if (free_a_en)
      memory[free_a_addr] <= (memory[free_a_addr] & ~free_a_mask) | (free_a_wdata & free_a_mask);
    if (free_b_en && free_b_we)
      memory[free_b_addr] <= (memory[free_b_addr] & ~free_b_mask) | (free_b_wdata & free_b_mask);
    if (free_b_en && !free_b_we)
      free_b_rdata <= memory[free_b_addr];
  end
endmodule
EOF
    ;;
  ingress_line)
    top=prove_ingress_line
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_ingress_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  input  logic         rx_first,
  input  logic         rx_end,
  input  logic         rx_good,
  input  logic         discard,
  input  logic         spare_valid,
  input  logic [7:0]   spare_block,
  input  logic         grant_request,
  output logic         cand_valid,
  output logic         cand_end,
  output logic         cand_urgent,
  output logic [6:0]   cand_flow,
  output logic [8:0]   cand_seq,
  output logic [127:0] cand_written_data,
  output logic [8:0]   cand_addr,
  output logic         cand_write,
  output logic         cand_link,
  output logic [7:0]   cand_link_block,
  output logic         cand_desc,
  output logic [31:0]  cand_desc_data,
  output logic         spare_take,
  output logic [1:0]   open_packets,
  output logic [3:0]   open_blocks,
  output logic         ev_flush
);
  logic         rxw_valid_q, rxw_first_q, rxw_end_q, rxw_good_q;
  logic [31:0]  rxw_data_q;
  logic [127:0] cand_data;
  logic         grant;

  // The top's ingress register statement for one link, with the data register's clock gate
  // written as its load enable.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rxw_valid_q  <= '0;
      rxw_first_q  <= '0;
      rxw_end_q    <= '0;
      rxw_good_q   <= '0;
    end else begin
      rxw_valid_q  <= rx_valid;
      rxw_first_q  <= rx_first;
      rxw_end_q    <= rx_end;
      rxw_good_q   <= rx_good;
    end

  always_ff @(posedge clk)
    if (rx_valid)
      rxw_data_q <= rx_data;

  trk_line_assembler u_assembler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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

  assign grant = grant_request & cand_valid;

  assign cand_written_data = cand_write ? cand_data : 128'd0;
endmodule
EOF
    ;;
  *)
    echo "prove_mutant: FAIL, unknown wrapper ${PROVE_WRAPPER}" >&2
    exit 2
    ;;
esac
if [ "$top" != "$module" ]; then
  cp "$work/golden/wrapper.sv" "$work/mutant/wrapper.sv"
  sources="$sources wrapper.sv"
fi

# MUTATION
# The change must match exactly once on the given line, or the proof would be of something else.
target=$work/mutant/$(basename "$file")
original=$work/golden/$(basename "$file")
if [ ! -f "$original" ]; then
  echo "prove_mutant: FAIL, $file is not among the sources" >&2
  exit 2
fi
count=$(sed -n "${line}p" "$target" | grep -oF -- "$old" | wc -l)
if [ "$count" -ne 1 ]; then
  echo "prove_mutant: FAIL, '$old' found $count times on line $line of $file" >&2
  exit 2
fi
# PROVE_EDITS names a file of further edits of the same file, one a line as LINE, OLD and NEW
# separated by tabs, where \n in NEW starts a new line. Every edit must match exactly once on
# its line of the original, and all are made from the bottom up so that the numbers stay valid.
edits=$work/edits.txt
printf '%s\t%s\t%s\n' "$line" "$old" "$new" > "$edits"
if [ -n "${PROVE_EDITS:-}" ]; then
  cat "$PROVE_EDITS" >> "$edits"
fi
while IFS=$'\t' read -r edit_line edit_old edit_new; do
  edit_count=$(sed -n "${edit_line}p" "$original" | grep -oF -- "$edit_old" | wc -l)
  if [ "$edit_count" -ne 1 ]; then
    echo "prove_mutant: FAIL, '$edit_old' found $edit_count times on line $edit_line of $file" >&2
    exit 2
  fi
done < "$edits"
sort -t$'\t' -k1,1nr "$edits" | while IFS=$'\t' read -r edit_line edit_old edit_new; do
  OLD=$edit_old NEW=${edit_new//\\n/$'\n'} LINE=$edit_line perl -i -pe 'if ($. == $ENV{LINE}) { s/\Q$ENV{OLD}\E/$ENV{NEW}/ }' "$target"
done
if diff "$original" "$target" > "$work/mutation.diff"; then
  echo "prove_mutant: FAIL, the mutation changed nothing" >&2
  exit 2
fi
cat "$work/mutation.diff"

# REFERENCE AND MUTATED NETLIST
golden_files=""
mutant_files=""
for source in $sources; do
  golden_files="$golden_files $work/golden/$(basename "$source")"
  mutant_files="$mutant_files $work/mutant/$(basename "$source")"
done
gatesyn ref --top "$top" --lib "$cell_lib" $sram_libs $params \
  -o "$work/in/golden.v" $golden_files > "$work/golden.log" 2>&1 || {
  tail -20 "$work/golden.log"
  echo "prove_mutant: FAIL, no reference of the original" >&2
  exit 2
}
gatesyn --top "$top" --lib "$cell_lib" $sram_libs $params --same-polarity --threads "${PROVE_THREADS:-4}" \
  --stages "$work/in/stages" -o "$work/in/mutant.v" $mutant_files > "$work/mutant.log" 2>&1 || {
  tail -20 "$work/mutant.log"
  echo "prove_mutant: FAIL, the mutated module did not synthesize" >&2
  exit 2
}

# JOB
# Registers are free and compared after reset, so a register that only lost its reset is seen
# from the first clock after the reset on. The control rule is off because an extra clock-gate
# pulse that loads an unchanged value is the whole of some mutants, and only outputs count.
# Races are held because every module's reset is released by the synchronizer just after a
# clock edge, never on one. Registers that no reset sets power up as the checker's strict
# setting (fixed) has them, since a pass under chosen_after_reset says less.
quoted_libs="'$cell_lib'"
clocks=${PROVE_CLOCKS:-clk}
resets=${PROVE_RESETS:-rst_n}
quoted_clocks=$(printf "'%s', " $clocks)
reset_map=$(printf "%s: 0, " $resets)
for lib in $sram_libs; do
  [ "$lib" = "--lib" ] || quoted_libs="$quoted_libs, '$lib'"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: reset
reset: {${reset_map%, }}
reset_cycles: ${PROVE_RESET_CYCLES:-2}
golden_x: free
unset_registers: ${PROVE_UNSET:-fixed}
coarse_cells: true
hints: ['in/stages']
clock: [${quoted_clocks%, }]
control_rule: off
race: hold
$held
threads: ${PROVE_THREADS:-4}
budget_wall_s: ${PROVE_WALL:-900}
report_json: 'report.json'
EOF

# PROOF
cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
tail -n 5 eqcheck.log
case $status in
  0) echo "prove_mutant: PASS, $module with the mutation is equivalent" ;;
  1) echo "prove_mutant: FAIL, $module with the mutation differs" ;;
  *) echo "prove_mutant: FAIL, no proof (eqcheck exit $status)" ;;
esac
exit $status
