`timescale 1ns/1ps

module srio_trunk_tb;
  import trk_bench_pkg::*;
  import trk_ref_model::*;

  localparam int ROUTE_OFF       = 0;
  localparam int ROUTE_SAME_LINK = 1;
  localparam int ROUTE_RANDOM    = 2;
  localparam int ROUTE_MINIMUM_0 = 3;
  localparam int ROUTE_SINK      = 4;

  // RUN SETTINGS
  real    period_ns;
  string  test_name;
  int     seed;
  longint watchdog_cycles;

  // CLOCKS AND RESETS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic partner_rst_n;

  initial begin
    period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    bench_cycle <= bench_cycle + 1;

  // DESIGN PORTS
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         link_rx_valid [4];
  logic [31:0]  link_rx_data  [4];
  logic [3:0]   link_rx_k     [4];
  logic         link_tx_valid [4];
  logic         link_tx_ready [4];
  logic [31:0]  link_tx_data  [4];
  logic [3:0]   link_tx_k     [4];

  logic         fabric_in_valid;
  logic         fabric_in_ready;
  logic         fabric_in_sop;
  logic         fabric_in_eop;
  logic [3:0]   fabric_in_empty;
  logic [127:0] fabric_in_data;
  logic         fabric_out_valid;
  logic         fabric_out_ready;
  logic         fabric_out_sop;
  logic         fabric_out_eop;
  logic [3:0]   fabric_out_empty;
  logic [127:0] fabric_out_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic pin_scan_en;
  logic pin_test_mode;
  logic [15:0] pin_scan_in;
  logic [15:0] pin_scan_out;
  logic pin_link_rx_valid [4];
  logic [31:0] pin_link_rx_data [4];
  logic [3:0] pin_link_rx_k [4];
  logic pin_link_tx_valid [4];
  logic pin_link_tx_ready [4];
  logic [31:0] pin_link_tx_data [4];
  logic [3:0] pin_link_tx_k [4];
  logic pin_fabric_in_valid;
  logic pin_fabric_in_ready;
  logic pin_fabric_in_sop;
  logic pin_fabric_in_eop;
  logic [3:0] pin_fabric_in_empty;
  logic [127:0] pin_fabric_in_data;
  logic pin_fabric_out_valid;
  logic pin_fabric_out_ready;
  logic pin_fabric_out_sop;
  logic pin_fabric_out_eop;
  logic [3:0] pin_fabric_out_empty;
  logic [127:0] pin_fabric_out_data;
  logic pin_s_axi_awvalid;
  logic pin_s_axi_awready;
  logic [11:0] pin_s_axi_awaddr;
  logic [2:0] pin_s_axi_awprot;
  logic pin_s_axi_wvalid;
  logic pin_s_axi_wready;
  logic [31:0] pin_s_axi_wdata;
  logic [3:0] pin_s_axi_wstrb;
  logic pin_s_axi_bvalid;
  logic pin_s_axi_bready;
  logic [1:0] pin_s_axi_bresp;
  logic pin_s_axi_arvalid;
  logic pin_s_axi_arready;
  logic [11:0] pin_s_axi_araddr;
  logic [2:0] pin_s_axi_arprot;
  logic pin_s_axi_rvalid;
  logic pin_s_axi_rready;
  logic [31:0] pin_s_axi_rdata;
  logic [1:0] pin_s_axi_rresp;
  logic pin_rst_n;
  logic pin_axi_rst_n;

  // Inputs change and outputs are sampled at the falling edge, so the bench and the
  // design never race at the rising edge whatever order the simulator picks.
  always @(negedge clk) begin
    pin_scan_en = scan_en;
    pin_test_mode = test_mode;
    pin_scan_in = scan_in;
    for (int l = 0; l < 4; l++)
      pin_link_rx_valid[l] = link_rx_valid[l];
    for (int l = 0; l < 4; l++)
      pin_link_rx_data[l] = link_rx_data[l];
    for (int l = 0; l < 4; l++)
      pin_link_rx_k[l] = link_rx_k[l];
    for (int l = 0; l < 4; l++)
      pin_link_tx_ready[l] = link_tx_ready[l];
    pin_fabric_in_valid = fabric_in_valid;
    pin_fabric_in_sop = fabric_in_sop;
    pin_fabric_in_eop = fabric_in_eop;
    pin_fabric_in_empty = fabric_in_empty;
    pin_fabric_in_data = fabric_in_data;
    pin_fabric_out_ready = fabric_out_ready;
    pin_s_axi_awvalid = s_axi_awvalid;
    pin_s_axi_awaddr = s_axi_awaddr;
    pin_s_axi_awprot = s_axi_awprot;
    pin_s_axi_wvalid = s_axi_wvalid;
    pin_s_axi_wdata = s_axi_wdata;
    pin_s_axi_wstrb = s_axi_wstrb;
    pin_s_axi_bready = s_axi_bready;
    pin_s_axi_arvalid = s_axi_arvalid;
    pin_s_axi_araddr = s_axi_araddr;
    pin_s_axi_arprot = s_axi_arprot;
    pin_s_axi_rready = s_axi_rready;
    pin_rst_n = rst_n;
    pin_axi_rst_n = axi_rst_n;
    scan_out = pin_scan_out;
    for (int l = 0; l < 4; l++)
      link_tx_valid[l] = pin_link_tx_valid[l];
    for (int l = 0; l < 4; l++)
      link_tx_data[l] = pin_link_tx_data[l];
    for (int l = 0; l < 4; l++)
      link_tx_k[l] = pin_link_tx_k[l];
    fabric_in_ready = pin_fabric_in_ready;
    fabric_out_valid = pin_fabric_out_valid;
    fabric_out_sop = pin_fabric_out_sop;
    fabric_out_eop = pin_fabric_out_eop;
    fabric_out_empty = pin_fabric_out_empty;
    fabric_out_data = pin_fabric_out_data;
    s_axi_awready = pin_s_axi_awready;
    s_axi_wready = pin_s_axi_wready;
    s_axi_bvalid = pin_s_axi_bvalid;
    s_axi_bresp = pin_s_axi_bresp;
    s_axi_arready = pin_s_axi_arready;
    s_axi_rvalid = pin_s_axi_rvalid;
    s_axi_rdata = pin_s_axi_rdata;
    s_axi_rresp = pin_s_axi_rresp;
  end

  srio_trunk dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (pin_rst_n),
    .axi_rst_n        (pin_axi_rst_n),
    .scan_en          (pin_scan_en),
    .test_mode        (pin_test_mode),
    .scan_in          (pin_scan_in),
    .scan_out         (pin_scan_out),
    .link0_rx_valid   (pin_link_rx_valid[0]),
    .link0_rx_data    (pin_link_rx_data[0]),
    .link0_rx_k       (pin_link_rx_k[0]),
    .link0_tx_valid   (pin_link_tx_valid[0]),
    .link0_tx_ready   (pin_link_tx_ready[0]),
    .link0_tx_data    (pin_link_tx_data[0]),
    .link0_tx_k       (pin_link_tx_k[0]),
    .link1_rx_valid   (pin_link_rx_valid[1]),
    .link1_rx_data    (pin_link_rx_data[1]),
    .link1_rx_k       (pin_link_rx_k[1]),
    .link1_tx_valid   (pin_link_tx_valid[1]),
    .link1_tx_ready   (pin_link_tx_ready[1]),
    .link1_tx_data    (pin_link_tx_data[1]),
    .link1_tx_k       (pin_link_tx_k[1]),
    .link2_rx_valid   (pin_link_rx_valid[2]),
    .link2_rx_data    (pin_link_rx_data[2]),
    .link2_rx_k       (pin_link_rx_k[2]),
    .link2_tx_valid   (pin_link_tx_valid[2]),
    .link2_tx_ready   (pin_link_tx_ready[2]),
    .link2_tx_data    (pin_link_tx_data[2]),
    .link2_tx_k       (pin_link_tx_k[2]),
    .link3_rx_valid   (pin_link_rx_valid[3]),
    .link3_rx_data    (pin_link_rx_data[3]),
    .link3_rx_k       (pin_link_rx_k[3]),
    .link3_tx_valid   (pin_link_tx_valid[3]),
    .link3_tx_ready   (pin_link_tx_ready[3]),
    .link3_tx_data    (pin_link_tx_data[3]),
    .link3_tx_k       (pin_link_tx_k[3]),
    .fabric_in_valid  (pin_fabric_in_valid),
    .fabric_in_ready  (pin_fabric_in_ready),
    .fabric_in_sop    (pin_fabric_in_sop),
    .fabric_in_eop    (pin_fabric_in_eop),
    .fabric_in_empty  (pin_fabric_in_empty),
    .fabric_in_data   (pin_fabric_in_data),
    .fabric_out_valid (pin_fabric_out_valid),
    .fabric_out_ready (pin_fabric_out_ready),
    .fabric_out_sop   (pin_fabric_out_sop),
    .fabric_out_eop   (pin_fabric_out_eop),
    .fabric_out_empty (pin_fabric_out_empty),
    .fabric_out_data  (pin_fabric_out_data),
    .s_axi_awvalid    (pin_s_axi_awvalid),
    .s_axi_awready    (pin_s_axi_awready),
    .s_axi_awaddr     (pin_s_axi_awaddr),
    .s_axi_awprot     (pin_s_axi_awprot),
    .s_axi_wvalid     (pin_s_axi_wvalid),
    .s_axi_wready     (pin_s_axi_wready),
    .s_axi_wdata      (pin_s_axi_wdata),
    .s_axi_wstrb      (pin_s_axi_wstrb),
    .s_axi_bvalid     (pin_s_axi_bvalid),
    .s_axi_bready     (pin_s_axi_bready),
    .s_axi_bresp      (pin_s_axi_bresp),
    .s_axi_arvalid    (pin_s_axi_arvalid),
    .s_axi_arready    (pin_s_axi_arready),
    .s_axi_araddr     (pin_s_axi_araddr),
    .s_axi_arprot     (pin_s_axi_arprot),
    .s_axi_rvalid     (pin_s_axi_rvalid),
    .s_axi_rready     (pin_s_axi_rready),
    .s_axi_rdata      (pin_s_axi_rdata),
    .s_axi_rresp      (pin_s_axi_rresp)
  );

  // LINK PARTNERS
  for (genvar l = 0; l < 4; l++) begin : g_partner
    trk_link_partner #(.LINK(l)) u_partner (
      .clk           (clk),
      .partner_rst_n (partner_rst_n),
      .peer_tx_valid (link_tx_valid[l]),
      .peer_tx_data  (link_tx_data[l]),
      .peer_tx_k     (link_tx_k[l]),
      .peer_tx_ready (link_tx_ready[l]),
      .peer_rx_valid (link_rx_valid[l]),
      .peer_rx_data  (link_rx_data[l]),
      .peer_rx_k     (link_rx_k[l])
    );
  end

  trk_reference model;

  int  core_reset_age;
  bit  core_reset_acted = 1'b0;
  int  axi_reset_age;
  bit  axi_quiet_check;

  // FABRIC INPUT DRIVER
  trk_packet fabric_in_queue[$];
  trk_packet in_packet;
  int        in_word;
  int        in_idle;
  bit        in_pause_used;
  int        fabric_in_pause_pct;
  bit        fabric_in_abort;
  longint    in_accepted_words;
  longint    in_accepted_packets;

  function automatic logic [127:0] fabric_word(input trk_packet packet, input int word);
    logic [127:0] value;
    value = '0;
    for (int b = 0; b < 16; b++)
      if (16 * word + b < packet.length())
        value[127 - 8*b -: 8] = packet.data[16 * word + b];
    return value;
  endfunction

  always @(posedge clk) begin
    if (fabric_in_valid && fabric_in_ready === 1'b1 && in_packet != null) begin
      if (fabric_in_sop)
        model.fabric_accept(in_packet, bench_cycle);
      in_accepted_words++;
      in_word++;
      if (fabric_in_eop) begin
        in_packet = null;
        in_accepted_packets++;
      end
    end

    if (fabric_in_abort) begin
      fabric_in_abort = 0;
      in_packet = null;
      fabric_in_queue.delete();
      fabric_in_valid <= 1'b0;
    end else if (!(fabric_in_valid && fabric_in_ready !== 1'b1)) begin
      fabric_in_valid <= 1'b0;
      if (in_packet == null && fabric_in_queue.size() > 0 && bench_cycle >= fabric_in_queue[0].start_at) begin
        in_packet = fabric_in_queue.pop_front();
        in_word = 0;
        in_idle = 0;
        in_pause_used = 0;
      end
      if (in_packet != null) begin
        if (in_idle == 0 && in_word > 0 && !in_pause_used && in_word == in_packet.pause_after_word) begin
          in_idle = in_packet.pause_cycles;
          in_pause_used = 1;
        end else if (in_idle == 0 && in_word > 0 && fabric_in_pause_pct > 0 &&
                     $urandom_range(99) < fabric_in_pause_pct) begin
          in_idle = $urandom_range(1, 4);
        end
        if (in_idle > 0) begin
          in_idle--;
        end else begin
          fabric_in_valid <= 1'b1;
          fabric_in_sop <= (in_word == 0);
          fabric_in_eop <= (16 * (in_word + 1) >= in_packet.length());
          fabric_in_empty <= (16 * (in_word + 1) >= in_packet.length()) ?
                             4'(16 * (in_word + 1) - in_packet.length()) : 4'd0;
          fabric_in_data <= fabric_word(in_packet, in_word);
        end
      end
    end
  end

  // FABRIC OUTPUT MONITOR
  int           fabric_out_mode;      // 0 ready, 1 not ready, 2 random
  byte unsigned out_bytes[$];
  bit           out_in_packet;
  longint       out_sop_cycle;
  longint       out_words;
  longint       out_first_cycle;
  longint       out_last_cycle;
  trk_record    out_record;
  trk_packet    sent_copy[int];
  bit           rx_probe[int];
  int           rx_latency_max;
  int           tx_latency_max;
  bit           tx_probe[int];
  int           count;
  int           empty_bytes;

  always @(posedge clk) begin
    case (fabric_out_mode)
      1: fabric_out_ready <= 1'b0;
      2: fabric_out_ready <= $urandom_range(99) < 70;
      default: fabric_out_ready <= 1'b1;
    endcase

    if (core_reset_age == 8) begin
      out_in_packet = 0;
      core_reset_acted = 1;
    end

    // A netlist starts from random register values, so fabric_out is judged only once the
    // first core reset has gone through its synchronizer chain.
    if (core_reset_acted && fabric_out_valid === 1'b1 && fabric_out_ready) begin
      out_words++;
      if (out_first_cycle < 0)
        out_first_cycle = bench_cycle;
      out_last_cycle = bench_cycle;
      if (fabric_out_sop) begin
        if (out_in_packet)
          bench_error("fabric_out start of packet inside a packet");
        out_bytes.delete();
        out_in_packet = 1;
        out_sop_cycle = bench_cycle;
      end else if (!out_in_packet) begin
        bench_error("fabric_out word outside a packet");
      end
      empty_bytes = int'(fabric_out_empty);
      if (!fabric_out_eop && fabric_out_empty != 4'd0)
        bench_error($sformatf("fabric_out empty %0d on a middle word", fabric_out_empty));
      if (fabric_out_eop && !(fabric_out_empty inside {4'd0, 4'd4, 4'd8, 4'd12}))
        bench_error($sformatf("fabric_out empty %0d", fabric_out_empty));
      count = fabric_out_eop ? 16 - (empty_bytes & 12) : 16;
      if (out_in_packet)
        for (int b = 0; b < count; b++)
          out_bytes.push_back(fabric_out_data[127 - 8*b -: 8]);
      if (fabric_out_eop && out_in_packet) begin
        out_in_packet = 0;
        out_record = model.fabric_out(out_bytes, out_sop_cycle);
        if (out_record != null && rx_probe.exists(out_record.packet.id) && sent_copy.exists(out_record.packet.id)) begin
          count = int'(out_sop_cycle - 1 - (sent_copy[out_record.packet.id].end_cycle + 1));
          $display("rx latency of packet %0d (%0d bytes, link %0d): %0d cycles", out_record.packet.id,
                   out_bytes.size(), sent_copy[out_record.packet.id].link, count);
          if (count > rx_latency_max)
            rx_latency_max = count;
        end
      end
    end
  end

  // LOOPBACK ROUTER
  int        route_mode;
  int        route_skip_cycles;
  bit        route_discard;
  trk_packet pool[int];
  int        next_release;
  longint    pool_wait_since;
  trk_packet arrived;
  trk_packet outgoing;
  trk_record arrived_record;
  int        target;
  int        first_order;
  int        arrival_link[int];
  longint    arrival_cycle[int];

  function automatic void forward(input trk_packet packet);
    case (route_mode)
      ROUTE_SAME_LINK: target = packet.link;
      ROUTE_MINIMUM_0: target = (packet.length() == 8) ? 0 : $urandom_range(1, 3);
      default:         target = $urandom_range(3);
    endcase
    for (int step = 0; step < 4 && !far_link_enable[target]; step++)
      target = (target + 1) % 4;
    outgoing = packet.copy();
    outgoing.data[0] = 8'h00;
    outgoing.link = target;
    outgoing.start_at = 0;
    sent_copy[packet.id] = outgoing;
    to_partner[target].push_back(outgoing);
  endfunction

  always @(posedge clk) begin
    if (far_flush_pending) begin
      far_flush_pending = 0;
      pool.delete();
      next_release = model.next_order;
      pool_wait_since = -1;
    end

    for (int l = 0; l < 4; l++)
      while (from_partner[l].size() > 0) begin
        arrived = from_partner[l].pop_front();
        if (route_mode == ROUTE_OFF) begin
          bench_error($sformatf("link %0d sent a packet while no fabric traffic was offered", l));
          continue;
        end
        arrived_record = model.link_packet(arrived);
        if (arrived_record != null) begin
          arrival_link[arrived.id] = l;
          arrival_cycle[arrived.id] = arrived.end_cycle;
        end
        if (arrived_record == null || route_discard || route_mode == ROUTE_SINK)
          continue;
        if (tx_probe.exists(arrived.id)) begin
          count = int'(arrived.sop_seen_cycle - 1 - arrived_record.packet.accept_cycle);
          $display("tx latency of packet %0d (%0d bytes, link %0d): %0d cycles", arrived.id,
                   arrived.length(), l, count);
          if (count > tx_latency_max)
            tx_latency_max = count;
        end
        if (arrived.order < next_release)
          forward(arrived);
        else
          pool[arrived.order] = arrived;
      end

    if (route_discard)
      pool.delete();
    while (pool.exists(next_release)) begin
      forward(pool[next_release]);
      pool.delete(next_release);
      next_release++;
    end

    // A lost packet would hold the pool for ever, so a lossy run skips it after a while
    if (pool.size() > 0) begin
      if (pool_wait_since < 0)
        pool_wait_since = bench_cycle;
      if (route_skip_cycles > 0 && bench_cycle - pool_wait_since > route_skip_cycles) begin
        void'(pool.first(first_order));
        next_release = first_order;
        pool_wait_since = -1;
      end
    end else begin
      pool_wait_since = -1;
    end
  end

  // THROUGHPUT MEASUREMENT
  bit     measure_links;
  longint link_ready_cycles[4];
  longint link_busy_cycles[4];
  bit     measure_in;
  longint in_first_cycle;
  longint in_last_cycle;
  longint in_window_words;

  always @(posedge clk) begin
    if (measure_links)
      for (int l = 0; l < 4; l++)
        if (link_tx_ready[l]) begin
          link_ready_cycles[l]++;
          if (link_tx_valid[l] === 1'b1)
            link_busy_cycles[l]++;
        end
    if (measure_in) begin
      if (fabric_in_valid && in_first_cycle < 0)
        in_first_cycle = bench_cycle;
      if (fabric_in_valid && fabric_in_ready === 1'b1) begin
        in_window_words++;
        in_last_cycle = bench_cycle;
      end
    end
  end

  // START-OF-PACKET AND LINK-REQUEST TIMES ON THE TRANSMIT LINKS
  longint sop_sent[4][$];
  longint request_sent[4][$];
  int     dut_accepts_sent[4];

  always @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (link_tx_valid[l] === 1'b1 && link_tx_ready[l] && is_symbol_word(link_tx_data[l], link_tx_k[l])) begin
        case (link_tx_data[l][10:8])
          STYPE1_SOP:          sop_sent[l].push_back(bench_cycle);
          STYPE1_LINK_REQUEST: request_sent[l].push_back(bench_cycle);
          default: ;
        endcase
        if (link_tx_data[l][23:21] == STYPE0_ACCEPTED && symbol_crc_good(link_tx_data[l]))
          dut_accepts_sent[l]++;
      end

  function automatic int dut_accepts_total();
    return dut_accepts_sent[0] + dut_accepts_sent[1] + dut_accepts_sent[2] + dut_accepts_sent[3];
  endfunction

  // FAR END RESTART
  // The end rules of the specification. The far end's own restart timer is only a fallback, and
  // no case lets it expire. Flags are set by the partners as the trunk-restart symbols arrive.
  bit far_all_acked;
  bit far_done_all;
  bit far_any_symbol;

  always @(posedge clk) begin
    if (far_restarting && !far_in_reset) begin
      far_all_acked = 1;
      far_done_all = 1;
      far_any_symbol = 0;
      for (int l = 0; l < 4; l++) begin
        if (far_link_awaited(l)) begin
          if (far_initiator && !far_ack_received[l])
            far_all_acked = 0;
          if ((!far_initiator || far_request_received[l]) && !far_done_received[l])
            far_done_all = 0;
        end
        far_any_symbol |= far_ack_received[l] || far_done_received[l];
      end
      if (far_initiator && far_all_acked)
        far_all_acknowledged = 1;
      for (int l = 0; l < 4; l++)
        if (far_link_awaited(l) && partner_link_up[l] && far_timer == 0)
          far_timer = 1;
      if (far_timer > 0)
        far_timer++;
      if ((!far_initiator || far_all_acked) && far_done_all && far_any_symbol) begin
        far_end_restart(0);
      end else if (far_timer >= far_restart_timeout) begin
        bench_error($sformatf("far end restart (%s) timed out", far_initiator ? "initiator" : "responder"));
        far_end_restart(1);
      end
    end
  end

  // RESET WINDOW CHECKS
  always @(posedge clk) begin
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
    axi_reset_age = axi_rst_n ? 0 : axi_reset_age + 1;
    if (core_reset_age > 8) begin
      if (fabric_in_ready !== 1'b0)
        bench_error("fabric_in_ready not low during core reset");
      if (fabric_out_valid !== 1'b0)
        bench_error("fabric_out_valid not low during core reset");
      for (int l = 0; l < 4; l++)
        if (link_tx_valid[l] !== 1'b0)
          bench_error($sformatf("link%0d_tx_valid not low during core reset", l));
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        bench_error("AXI address or data ready high during core reset");
    end
    if (axi_reset_age > 6 && axi_quiet_check) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        bench_error("AXI channel active during AXI reset");
    end
  end

  // AXI MASTER RULES
  // The pins change at the falling edge and the ready copies are taken there, so at the rising
  // edge both hold what the design samples, whatever order the simulator runs the processes in.
  bit          aw_pending;
  bit          w_pending;
  bit          ar_pending;
  logic [14:0] aw_pending_value;
  logic [35:0] w_pending_value;
  logic [14:0] ar_pending_value;

  always @(posedge axi_clk) begin
    if (pin_axi_rst_n !== 1'b1) begin
      aw_pending = 0;
      w_pending = 0;
      ar_pending = 0;
    end else begin
      if (aw_pending && (pin_s_axi_awvalid !== 1'b1 || {pin_s_axi_awprot, pin_s_axi_awaddr} !== aw_pending_value))
        bench_error("bench AXI master dropped or changed AW before AWREADY");
      if (w_pending && (pin_s_axi_wvalid !== 1'b1 || {pin_s_axi_wstrb, pin_s_axi_wdata} !== w_pending_value))
        bench_error("bench AXI master dropped or changed W before WREADY");
      if (ar_pending && (pin_s_axi_arvalid !== 1'b1 || {pin_s_axi_arprot, pin_s_axi_araddr} !== ar_pending_value))
        bench_error("bench AXI master dropped or changed AR before ARREADY");
      aw_pending = pin_s_axi_awvalid === 1'b1 && s_axi_awready !== 1'b1;
      w_pending = pin_s_axi_wvalid === 1'b1 && s_axi_wready !== 1'b1;
      ar_pending = pin_s_axi_arvalid === 1'b1 && s_axi_arready !== 1'b1;
      aw_pending_value = {pin_s_axi_awprot, pin_s_axi_awaddr};
      w_pending_value = {pin_s_axi_wstrb, pin_s_axi_wdata};
      ar_pending_value = {pin_s_axi_arprot, pin_s_axi_araddr};
    end
  end

  // AXI MASTER
  longint axi_write_cycle;
  longint axi_read_cycle;
  bit     axi_write_busy;       // AW, W and B owned by one access
  bit     axi_read_busy;        // AR and R owned by one access

  function automatic void release_channels(input bit do_write, input bit do_read);
    if (do_write)
      axi_write_busy = 0;
    if (do_read)
      axi_read_busy = 0;
  endfunction

  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobes, input int order, input bit do_read,
                            input logic [11:0] read_address, output logic [1:0] write_response,
                            output logic [1:0] read_response, output logic [31:0] read_data,
                            output bit completed);
    bit aw_wait;
    bit w_wait;
    bit b_wait;
    bit ar_wait;
    bit r_wait;
    int cycles;
    completed = 0;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = '0;
    aw_wait = do_write;
    w_wait = do_write;
    b_wait = do_write;
    ar_wait = do_read;
    r_wait = do_read;

    // A side access started at a reset edge may still hold a channel, so wait until the channels
    // this access needs are free. Two accesses on one channel would move the address under a
    // pending VALID.
    while ((do_write && axi_write_busy) || (do_read && axi_read_busy))
      @(posedge axi_clk);
    if (do_write)
      axi_write_busy = 1;
    if (do_read)
      axi_read_busy = 1;

    @(posedge axi_clk);
    if (do_write && order != 2) begin
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= write_address;
    end
    if (do_write && order != 1) begin
      s_axi_wvalid <= 1'b1;
      s_axi_wdata <= write_data;
      s_axi_wstrb <= strobes;
    end
    if (do_read) begin
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= read_address;
    end
    if (do_write)
      s_axi_bready <= 1'b1;
    if (do_read)
      s_axi_rready <= 1'b1;
    cycles = 0;
    while (aw_wait || w_wait || b_wait || ar_wait || r_wait) begin
      @(posedge axi_clk);
      cycles++;
      if (!axi_rst_n || cycles > 3000) begin
        if (axi_rst_n)
          bench_error($sformatf("AXI access to %h/%h timed out", write_address, read_address));
        if (do_write) begin
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          s_axi_bready <= 1'b0;
        end
        if (do_read) begin
          s_axi_arvalid <= 1'b0;
          s_axi_rready <= 1'b0;
        end
        release_channels(do_write, do_read);
        return;
      end
      if (do_write && s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_wait = 0;
        s_axi_awvalid <= 1'b0;
        axi_write_cycle = bench_cycle;
        if (order == 1) begin
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= write_data;
          s_axi_wstrb <= strobes;
        end
      end
      if (do_write && s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_wait = 0;
        s_axi_wvalid <= 1'b0;
        if (order == 2) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= write_address;
        end
      end
      if (do_write && s_axi_bready && s_axi_bvalid === 1'b1) begin
        if (aw_wait || w_wait)
          bench_error("write response before the write was taken");
        b_wait = 0;
        write_response = s_axi_bresp;
        s_axi_bready <= 1'b0;
      end
      if (do_read && s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_wait = 0;
        s_axi_arvalid <= 1'b0;
        axi_read_cycle = bench_cycle;
      end
      if (do_read && s_axi_rready && s_axi_rvalid === 1'b1) begin
        if (ar_wait)
          bench_error("read data before the address was taken");
        r_wait = 0;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        s_axi_rready <= 1'b0;
      end
    end
    release_channels(do_write, do_read);
    completed = 1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF, input int order = 0);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    bit          completed;
    axi_access(1, address, data, strobes, order, 0, '0, write_response, read_response, read_data, completed);
    if (completed && write_response != 2'b00)
      bench_error($sformatf("write to %h answered %b", address, write_response));
    if (completed && write_response == 2'b00 && {address[11:2], 2'b00} == REG_LINK_ENABLE)
      for (int l = 0; l < 4; l++)
        if (strobes[0])
          dut_link_enable[l] = data[l];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          completed;
    axi_access(0, '0, '0, '0, 0, 1, address, write_response, read_response, data, completed);
    if (completed && read_response != 2'b00)
      bench_error($sformatf("read of %h answered %b", address, read_response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      bench_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // RUN CONTROL
  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk)
    if (bench_cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Drives both resets and clears the partners and the model
  task automatic reset_all();
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    partner_rst_n <= 1'b0;
    wait_cycles(20);
    far_defaults();
    for (int l = 0; l < 4; l++) begin
      partner_defaults(l);
      clear_partner_stats(l);
      to_partner[l].delete();
      from_partner[l].delete();
    end
    partner_rst_n <= 1'b1;
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_cycles(20);
  endtask

  task automatic wait_links_up(input logic [3:0] mask, input int timeout);
    logic [31:0] status;
    logic [3:0]  up;
    int          start;
    start = int'(bench_cycle);
    up = '0;
    while ((up & mask) != mask && int'(bench_cycle) - start < timeout) begin
      for (int l = 0; l < 4; l++)
        if (mask[l] && !up[l]) begin
          reg_read(REG_LINK_STATUS + 12'(4 * l), status);
          up[l] = status[24];
        end
    end
    if ((up & mask) != mask)
      bench_error($sformatf("links %b not up after %0d cycles", mask & ~up, timeout));
  endtask

  // TRUNK RESTART
  task automatic wait_restart_end(input int timeout, input string what, output longint end_cycle);
    logic [31:0] status;
    longint      start;
    start = bench_cycle;
    reg_read(REG_RESTART_STATUS, status);
    while (status[0] !== 1'b0 && bench_cycle - start < timeout)
      reg_read(REG_RESTART_STATUS, status);
    end_cycle = bench_cycle;
    if (status[0] !== 1'b0)
      bench_error($sformatf("%s: trunk restart not ended after %0d cycles, RESTART_STATUS %h", what, timeout, status));
  endtask

  // Both ends running again
  task automatic wait_restart_both(input int timeout, input string what);
    longint start;
    longint end_cycle;
    start = bench_cycle;
    wait_restart_end(timeout, what, end_cycle);
    while (far_restarting && bench_cycle - start < timeout)
      wait_cycles(4);
    if (far_restarting)
      bench_error($sformatf("%s: far end still restarting after %0d cycles", what, timeout));
  endtask

  task automatic bring_up(input logic [15:0] ack_timeout, input logic [19:0] gap_timeout,
                          input logic [15:0] salt, input logic [3:0] enables = 4'hF);
    logic [31:0] value;
    longint      end_cycle;
    reg_expect(REG_ID, ID_VALUE, "identification");
    reg_read(REG_FLOWS, value);
    if (value[7:0] < 32 || value[7:0] > 128)
      bench_error($sformatf("FLOWS reads %0d", value[7:0]));
    model.flows = (value[7:0] >= 32 && value[7:0] <= 128) ? int'(value[7:0]) : 64;
    reg_write(REG_ACK_TIMEOUT, 32'(ack_timeout));
    reg_write(REG_GAP_TIMEOUT, 32'(gap_timeout));
    reg_write(REG_HASH_SALT, 32'(salt));
    model.salt = salt;
    reg_write(REG_LINK_ENABLE, 32'(enables));
    wait_links_up(enables, 4000);
    wait_restart_end(4000, "restart after reset", end_cycle);
    reg_read(REG_RESTART_STATUS, value);
    if (value[2] !== 1'b0 || value[7:4] !== 4'h0)
      bench_error($sformatf("RESTART_STATUS reads %h after the restart that follows reset", value));
    reg_expect(REG_RESTARTS, 1, "restart after reset");
    reg_expect(REG_RESTART_TIMEOUTS, 0, "restart after reset");
    for (int l = 0; l < 4; l++)
      partner_checks[l] = enables[l];
  endtask

  // TRAFFIC
  logic [1:0] key_prio[$];
  logic [7:0] key_destination[$];
  logic [7:0] key_source[$];

  task automatic make_keys(input int count);
    key_prio.delete();
    key_destination.delete();
    key_source.delete();
    for (int i = 0; i < count; i++) begin
      key_prio.push_back(2'($urandom_range(3)));
      key_destination.push_back(8'($urandom_range(255)));
      key_source.push_back(8'($urandom_range(255)));
    end
  endtask

  function automatic trk_packet offer(input int key, input int length, input longint start_at = 0);
    trk_packet packet;
    packet = model.make_packet(key_prio[key], key_destination[key], key_source[key], length);
    packet.start_at = start_at;
    fabric_in_queue.push_back(packet);
    return packet;
  endfunction

  function automatic int random_length(input int low, input int high);
    return 4 * $urandom_range(low / 4, high / 4);
  endfunction

  task automatic offer_random(input int packets, input int low, input int high, input int spacing);
    longint start;
    start = bench_cycle;
    for (int i = 0; i < packets; i++)
      void'(offer($urandom_range(key_prio.size() - 1), random_length(low, high), start + spacing * i));
  endtask

  task automatic wait_delivered(input int timeout, input string what);
    int start;
    start = int'(bench_cycle);
    while ((model.pending() > 0 || fabric_in_queue.size() > 0 || in_packet != null) &&
           int'(bench_cycle) - start < timeout)
      wait_cycles(16);
    if (model.pending() > 0 || fabric_in_queue.size() > 0)
      bench_error($sformatf("%s: %0d packets not delivered after %0d cycles", what, model.pending(), timeout));
  endtask

  task automatic wait_settled(input int timeout);
    int start;
    start = int'(bench_cycle);
    while ((model.pending() > 0 || fabric_in_queue.size() > 0 || in_packet != null) &&
           int'(bench_cycle) - start < timeout)
      wait_cycles(16);
  endtask

  task automatic wait_partners_idle(input int timeout);
    int start;
    start = int'(bench_cycle);
    while (!(partner_idle(0) && partner_idle(1) && partner_idle(2) && partner_idle(3)) &&
           int'(bench_cycle) - start < timeout)
      wait_cycles(4);
  endtask

  task automatic reset_route();
    pool.delete();
    next_release = model.next_order;
    pool_wait_since = -1;
  endtask

  // Counter checks for a run in which no packet may be lost
  task automatic check_counters_lossless(input bit exact_errors);
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_TX_PACKETS + 12'(16 * l), value);
      if (value != 32'(stat_rx_good[l]))
        bench_error($sformatf("TX_PACKETS %0d reads %0d, partner accepted %0d", l, value, stat_rx_good[l]));
      reg_read(REG_RX_PACKETS + 12'(16 * l), value);
      if (value != 32'(stat_tx_released[l]))
        bench_error($sformatf("RX_PACKETS %0d reads %0d, partner saw %0d accepted", l, value, stat_tx_released[l]));
      reg_read(REG_RX_ERRORS + 12'(16 * l), value);
      if (exact_errors ? value != 32'(stat_tx_not_accepted_seen[l]) : value < 32'(stat_tx_not_accepted_seen[l]))
        bench_error($sformatf("RX_ERRORS %0d reads %0d, partner saw %0d", l, value, stat_tx_not_accepted_seen[l]));
      reg_read(REG_RETRIES + 12'(16 * l), value);
      if (exact_errors ? value != 32'(stat_tx_retry_seen[l]) : value < 32'(stat_tx_retry_seen[l]))
        bench_error($sformatf("RETRIES %0d reads %0d, partner saw %0d", l, value, stat_tx_retry_seen[l]));
    end
    reg_expect(REG_GAP_RELEASES, 0, "lossless run");
    reg_expect(REG_LATE_DROPS, 0, "lossless run");
    reg_expect(REG_TX_LOST, 0, "lossless run");
    reg_expect(REG_FABRIC_OUT_PACKETS, 32'(model.out_packets), "fabric_out packet count");
    reg_expect(REG_RESTARTS, 1, "lossless run");
    reg_expect(REG_RESTART_DISCARDS, 0, "lossless run");
    reg_expect(REG_RESTART_FLUSHES, 0, "lossless run");
    reg_expect(REG_RESTART_TIMEOUTS, 0, "lossless run");
  endtask

  // DIRECT RECEIVE DRIVE
  function automatic trk_packet direct(input int link, input int flow, input int seq_number, input int length,
                                       input longint start_at, input bit expect_drop = 0);
    trk_packet packet;
    packet = model.make_packet(2'(flow % 4), 8'(flow), 8'h5A, length);
    model.direct_packet(packet, flow, seq_number % 512, expect_drop);
    packet.link = link;
    packet.start_at = start_at;
    sent_copy[packet.id] = packet;
    to_partner[link].push_back(packet);
    return packet;
  endfunction

  function automatic int direct_latency(input trk_packet packet);
    trk_record record;
    record = model.records[packet.id];
    if (record.state != PKT_DELIVERED)
      return -1;
    return int'(record.out_cycle - 1 - (packet.end_cycle + 1));
  endfunction

  // Four links end packets of one flow in one cycle, the next one in its flow on first_link
  task automatic four_link_burst(input int flow, input int first_link, input int length, output int latency);
    trk_packet packets[4];
    longint    end_at;
    int        base;
    base = model.receive_next[flow];
    end_at = bench_cycle + 20;
    for (int i = 0; i < 4; i++)
      packets[i] = direct((first_link + i) % 4, flow, base + i, length, end_at - (length / 4 + 2));
    wait_delivered(2000, "four-link burst");
    for (int i = 1; i < 4; i++)
      if (packets[i].end_cycle != packets[0].end_cycle)
        bench_error($sformatf("four-link burst: link %0d ended at %0d, link %0d at %0d", packets[i].link,
                              packets[i].end_cycle, packets[0].link, packets[0].end_cycle));
    latency = direct_latency(packets[0]);
    $display("four links ending together, %0d bytes, next-in-flow on link %0d: latency %0d, others %0d %0d %0d",
             length, first_link, latency, direct_latency(packets[1]), direct_latency(packets[2]),
             direct_latency(packets[3]));
  endtask

  task automatic full_rate_partners();
    for (int l = 0; l < 4; l++) begin
      partner_send_mode[l] = 1;
      partner_ready_mode[l] = 1;
      partner_embed_pct[l] = 0;
      partner_stall_pct[l] = 0;
      partner_sop_end_pct[l] = 0;
    end
  endtask

  // RUN 1: WORKLOAD
  task automatic run_workload();
    trk_packet packet;
    int        lengths[8];
    int        latency;
    int        worst_link;
    real       link_pct;
    real       pct;
    longint    out_cycles;
    longint    drain_words;
    int        flow_g;
    int        flow_f;
    trk_packet g0;
    trk_packet g1;
    trk_packet f0;
    int        link_wait_max;

    bring_up(16'h0200, 20'h04000, 16'h5A3C);
    make_keys(24);
    route_mode = ROUTE_SAME_LINK;

    // latency probes on idle links
    lengths = '{8, 16, 64, 80, 84, 132, 276, 8};
    foreach (lengths[i]) begin
      packet = offer(i % key_prio.size(), lengths[i]);
      tx_probe[packet.id] = 1;
      rx_probe[packet.id] = 1;
      wait_delivered(2000, "latency probe");
      wait_partners_idle(500);
      wait_cycles(30);
    end

    // fabric_in burst into empty stores
    route_mode = ROUTE_RANDOM;
    in_first_cycle = -1;
    in_window_words = 0;
    measure_in = 1;
    for (int i = 0; i < 16; i++)
      void'(offer(i % key_prio.size(), 276));
    while (fabric_in_queue.size() > 0 || in_packet != null)
      wait_cycles(1);
    measure_in = 0;
    $display("fabric_in burst: %0d words from cycle %0d to %0d", in_window_words, in_first_cycle, in_last_cycle);
    pct = 100.0 * real'(in_window_words) / real'(in_last_cycle - in_first_cycle + 1);
    wait_delivered(6000, "fabric_in burst");

    // saturating run for link use
    for (int i = 0; i < 150; i++)
      void'(offer($urandom_range(key_prio.size() - 1), 276));
    while (in_accepted_packets < 16 + 8 + 20)
      wait_cycles(1);
    for (int l = 0; l < 4; l++) begin
      link_ready_cycles[l] = 0;
      link_busy_cycles[l] = 0;
    end
    measure_links = 1;
    while (fabric_in_queue.size() > 20)
      wait_cycles(1);
    measure_links = 0;
    link_pct = 100.0;
    worst_link = 0;
    for (int l = 0; l < 4; l++) begin
      $display("link %0d: busy %0d of %0d ready cycles", l, link_busy_cycles[l], link_ready_cycles[l]);
      if (link_ready_cycles[l] == 0 || 100.0 * real'(link_busy_cycles[l]) / real'(link_ready_cycles[l]) < link_pct) begin
        link_pct = (link_ready_cycles[l] == 0) ? 0.0 : 100.0 * real'(link_busy_cycles[l]) / real'(link_ready_cycles[l]);
        worst_link = l;
      end
    end
    wait_delivered(20000, "saturating run");

    // drain phase with minimum packets on link 0
    wait_partners_idle(2000);
    fabric_out_mode = 1;
    route_mode = ROUTE_MINIMUM_0;
    for (int i = 0; i < 60; i++)
      void'(offer(i % key_prio.size(), (i % 5 == 4) ? 276 : 8));
    while (fabric_in_queue.size() > 0 || in_packet != null)
      wait_cycles(4);
    wait_cycles(50);
    wait_partners_idle(4000);
    wait_cycles(50);
    out_first_cycle = -1;
    out_words = 0;
    fabric_out_mode = 0;
    wait_delivered(4000, "drain phase");
    out_cycles = out_last_cycle - out_first_cycle + 1;
    drain_words = out_words;
    $display("drain: %0d words from cycle %0d to %0d", out_words, out_first_cycle, out_last_cycle);

    // four links ending together
    route_mode = ROUTE_OFF;
    wait_partners_idle(2000);
    full_rate_partners();
    for (int r = 0; r < 4; r++) begin
      four_link_burst(100 % model.flows + r, r, 16, latency);
      if (latency > rx_latency_max)
        rx_latency_max = latency;
      wait_partners_idle(500);
    end

    // a packet next in its flow behind another flow on its link
    link_wait_max = 0;
    for (int r = 0; r < 3; r++) begin
      flow_g = (model.flows - 1 - 2 * r);
      flow_f = (model.flows - 2 - 2 * r);
      g0 = direct(1, flow_g, model.receive_next[flow_g], 276, bench_cycle + 10);
      g1 = direct(0, flow_g, model.receive_next[flow_g] + 1, 8, bench_cycle + 10);
      f0 = direct(0, flow_f, model.receive_next[flow_f], 8, bench_cycle + 10);
      wait_delivered(2000, "link wait probe");
      latency = direct_latency(f0);
      $display("packet next in its flow behind another flow: %0d cycles", latency);
      if (latency > link_wait_max)
        link_wait_max = latency;
      wait_partners_idle(500);
    end

    $display("FIGURE fabric_in_pct %0.2f", pct);
    $display("FIGURE link_tx_pct %0.2f", link_pct);
    $display("FIGURE fabric_out_pct %0.2f", 100.0 * real'(drain_words) / real'(out_cycles));
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    $display("FIGURE rx_link_wait_cycles %0d", link_wait_max);
    $display("lowest link use on link %0d", worst_link);
  endtask

  // RUN 2: LOOPBACK RANDOM TRAFFIC
  task automatic run_random();
    bring_up(16'h0300, 20'h04000, 16'($urandom()));
    make_keys(40);
    route_mode = ROUTE_RANDOM;
    for (int l = 0; l < 4; l++) begin
      partner_stall_pct[l] = 10;
      partner_embed_pct[l] = 8;
      partner_sop_end_pct[l] = 40;
      partner_ready_mode[l] = (l >= 2) ? 2 : 0;
    end
    fabric_in_pause_pct = 10;
    fabric_out_mode = 2;
    offer_random(360, 8, 276, 0);
    wait_delivered(40000, "random traffic");
    fabric_out_mode = 0;
    wait_partners_idle(2000);
    wait_cycles(100);
    check_counters_lossless(1);
  endtask

  // RUN 3: LINK ERRORS BOTH WAYS
  task automatic run_link_errors();
    int link;
    int kind;
    bring_up(16'h0180, 20'h04000, 16'h1357);
    make_keys(32);
    route_mode = ROUTE_RANDOM;
    for (int l = 0; l < 4; l++) begin
      partner_embed_pct[l] = 5;
      partner_sop_end_pct[l] = 30;
      partner_timeout[l] = 800;
    end
    offer_random(260, 8, 276, 12);
    for (int i = 0; i < 42; i++) begin
      wait_cycles(80);
      link = $urandom_range(3);
      kind = i % 7;
      case (kind)
        0: cmd_corrupt_rx_packet[link]++;
        1: cmd_corrupt_rx_symbol[link]++;
        2: cmd_retry_rx_packet[link]++;
        3: cmd_drop_tx_ack[link]++;
        4: cmd_corrupt_tx_packet[link]++;
        5: cmd_corrupt_tx_symbol[link]++;
        default: cmd_illegal_tx[link]++;
      endcase
    end
    wait_delivered(40000, "link errors");
    wait_partners_idle(3000);
    wait_cycles(100);
    for (int l = 0; l < 4; l++)
      $display("link %0d: partner sent %0d not-accepted and %0d retries, saw %0d not-accepted, %0d retries, %0d link-requests",
               l, stat_rx_not_accepted_sent[l], stat_rx_retry_sent[l], stat_tx_not_accepted_seen[l],
               stat_tx_retry_seen[l], stat_rx_link_requests[l]);
    check_counters_lossless(0);
  endtask

  // RUN 4: DIRECT RECEIVE DRIVE
  task automatic expect_out_order(input trk_packet packets[$], input int first_log, input string what);
    if (model.out_log.size() - first_log != packets.size()) begin
      bench_error($sformatf("%s: %0d packets out, expected %0d", what, model.out_log.size() - first_log,
                            packets.size()));
      return;
    end
    foreach (packets[i])
      if (model.out_log[first_log + i].packet.id != packets[i].id)
        bench_error($sformatf("%s: position %0d is packet %0d (flow %0d seq %0d), expected %0d", what, i,
                              model.out_log[first_log + i].packet.id, model.out_log[first_log + i].flow,
                              model.out_log[first_log + i].seq_number, packets[i].id));
  endtask

  // A fault toward the design is answered by one packet-not-accepted with the expected ackID and its cause
  localparam int FAULT_STRAY_WORD  = 0;
  localparam int FAULT_ACKID       = 1;
  localparam int FAULT_SYMBOL_CRC  = 2;
  localparam int FAULT_CHARACTER   = 3;
  localparam int FAULT_PACKET_CRC  = 4;
  localparam int FAULT_LONG_PACKET = 5;
  localparam int FAULT_STRAY_EOP   = 6;

  task automatic reject_probe(input int link, input int fault, input int flow);
    logic [31:0] status;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [4:0]  cause;
    int          seen;
    int          accepted;
    int          sent;
    bit          with_packet;
    longint      start;
    with_packet = fault != FAULT_STRAY_WORD && fault != FAULT_STRAY_EOP;
    reg_read(REG_LINK_STATUS + 12'(4 * link), status);
    reg_read(REG_RX_ERRORS + 12'(16 * link), errors_before);
    seen = stat_tx_not_accepted_seen[link];
    partner_request_hold[link] = 1;
    case (fault)
      FAULT_STRAY_WORD: begin
        cmd_stray_tx[link] = 1;
        cause = CAUSE_CHARACTER;
      end
      FAULT_ACKID: begin
        cmd_wrong_ackid_tx[link] = 1;
        cause = CAUSE_ACKID;
      end
      FAULT_SYMBOL_CRC: begin
        cmd_corrupt_tx_symbol[link] = 1;
        cause = CAUSE_SYMBOL;
      end
      FAULT_CHARACTER: begin
        cmd_illegal_tx[link] = 1;
        cause = CAUSE_CHARACTER;
      end
      FAULT_PACKET_CRC: begin
        cmd_corrupt_tx_packet[link] = 1;
        cause = CAUSE_CRC;
      end
      FAULT_LONG_PACKET: begin
        cmd_long_tx[link] = 1;
        cause = CAUSE_CHARACTER;
      end
      default: begin
        cmd_stray_eop_tx[link] = 1;
        cause = CAUSE_CHARACTER;
      end
    endcase
    if (with_packet)
      void'(direct(link, flow, model.receive_next[flow], (fault == FAULT_LONG_PACKET) ? MAX_PACKET_BYTES : 32, 0));
    start = bench_cycle;
    while (stat_tx_not_accepted_seen[link] == seen && bench_cycle - start < 1000)
      wait_cycles(1);
    if (stat_tx_not_accepted_seen[link] != seen + 1)
      bench_error($sformatf("link %0d fault %0d: %0d packet-not-accepted answers", link, fault,
                            stat_tx_not_accepted_seen[link] - seen));
    else if (stat_tx_reject_cause[link] != cause || stat_tx_reject_ackid[link] != status[20:16])
      bench_error($sformatf("link %0d fault %0d: packet-not-accepted(%0d, %0d), expected (%0d, %0d)", link,
                            fault, stat_tx_reject_ackid[link], stat_tx_reject_cause[link], status[20:16],
                            cause));

    // input-error-stopped until the link-request
    // The partner holds back its link-request and sends a stray word, a stray end-of-packet and a
    // whole packet meanwhile. The design must drop all three without an answer.
    if (stat_tx_not_accepted_seen[link] == seen + 1) begin
      accepted = stat_tx_accepted_seen[link];
      sent = stat_tx_sent[link];
      cmd_stray_tx[link] = 1;
      cmd_stray_eop_tx[link] = 1;
      void'(direct(link, flow, model.receive_next[flow] + int'(with_packet), 32, 0));
      start = bench_cycle;
      while (!(stat_tx_sent[link] > sent && !partner_in_packet[link] && cmd_stray_tx[link] == 0 &&
               cmd_stray_eop_tx[link] == 0) && bench_cycle - start < 1000)
        wait_cycles(1);
      wait_cycles(20);
      reg_read(REG_LINK_STATUS + 12'(4 * link), status);
      reg_read(REG_RX_ERRORS + 12'(16 * link), errors_after);
      if (stat_tx_sent[link] == sent || cmd_stray_tx[link] != 0 || cmd_stray_eop_tx[link] != 0)
        bench_error($sformatf("link %0d fault %0d: the partner did not send its words while stopped", link, fault));
      if (status[27:26] != 2'b10)
        bench_error($sformatf("link %0d fault %0d: receiver not input-error-stopped before the link-request, status %h",
                              link, fault, status));
      if (errors_after != errors_before + 1)
        bench_error($sformatf("link %0d fault %0d: RX_ERRORS went from %0d to %0d", link, fault, errors_before,
                              errors_after));
      if (stat_tx_not_accepted_seen[link] != seen + 1 || stat_tx_accepted_seen[link] != accepted)
        bench_error($sformatf("link %0d fault %0d: %0d packet-not-accepted and %0d packet-accepted while input-error-stopped",
                              link, fault, stat_tx_not_accepted_seen[link] - seen - 1,
                              stat_tx_accepted_seen[link] - accepted));
    end
    partner_request_hold[link] = 0;

    wait_delivered(2000, "packet after a refused fault");
    wait_partners_idle(1000);
    reg_read(REG_RX_ERRORS + 12'(16 * link), errors_after);
    if (errors_after != errors_before + 1)
      bench_error($sformatf("link %0d fault %0d: RX_ERRORS went from %0d to %0d", link, fault, errors_before,
                            errors_after));
    reg_read(REG_LINK_STATUS + 12'(4 * link), status);
    if (status[27:26] != 2'b00)
      bench_error($sformatf("link %0d fault %0d: receiver still stopped, status %h", link, fault, status));
  endtask

  task automatic run_direct_rx();
    trk_packet expected[$];
    trk_packet shuffled[4][$];
    trk_packet late;
    trk_packet other;
    int        first_log;
    int        flow_seq[8];
    int        flow;
    int        link;
    int        latency;
    logic [31:0] value;

    bring_up(16'h0100, 20'h00400, 16'h0000);
    route_mode = ROUTE_OFF;

    // refusal causes
    for (int l = 0; l < 4; l++)
      for (int fault = FAULT_STRAY_WORD; fault <= FAULT_STRAY_EOP; fault++)
        reject_probe(l, fault, 14);

    // out of order across links
    first_log = model.out_log.size();
    expected.delete();
    for (int s = 0; s < 12; s++)
      expected.push_back(direct(3 - s / 3, 5, s, random_length(8, 96), bench_cycle + 10 + 25 * (3 - s / 3)));
    wait_delivered(3000, "out of order across links");
    expect_out_order(expected, first_log, "out of order across links");

    // random direct traffic, each link in one global order
    for (int f = 0; f < 8; f++)
      flow_seq[f] = 0;
    for (int l = 0; l < 4; l++)
      partner_stall_pct[l] = 30;
    for (int i = 0; i < 120; i++) begin
      flow = 20 + $urandom_range(7);
      link = $urandom_range(3);
      void'(direct(link, flow, flow_seq[flow - 20], random_length(8, 276), 0));
      flow_seq[flow - 20]++;
    end
    wait_delivered(12000, "random direct traffic");
    for (int l = 0; l < 4; l++)
      partner_stall_pct[l] = 0;
    reg_expect(REG_GAP_RELEASES, 0, "in-order direct traffic");
    reg_expect(REG_LATE_DROPS, 0, "in-order direct traffic");

    // late packet after a gap release
    model.mode = ORDER_LOSSY;
    reg_write(REG_GAP_RELEASES, 0);
    reg_write(REG_LATE_DROPS, 0);
    first_log = model.out_log.size();
    expected.delete();
    expected.push_back(direct(0, 9, 1, 32, bench_cycle + 5));
    expected.push_back(direct(0, 9, 2, 32, bench_cycle + 5));
    wait_delivered(3000, "gap release");
    expect_out_order(expected, first_log, "gap release");
    reg_expect(REG_GAP_RELEASES, 1, "gap release");
    late = direct(1, 9, 0, 32, bench_cycle + 5, 1);
    other = direct(1, 10, 0, 32, bench_cycle + 5);
    expected.push_back(other);
    wait_delivered(600, "packet behind a late packet");
    latency = direct_latency(other);
    $display("packet behind a late packet: latency %0d cycles", latency);
    if (latency < 0 || latency > 100)
      bench_error($sformatf("packet behind a late packet waited %0d cycles", latency));
    expect_out_order(expected, first_log, "late packet");
    reg_expect(REG_LATE_DROPS, 1, "late packet");
    reg_expect(REG_GAP_RELEASES, 1, "late packet");

    // gap release passes over a head whose flow has an earlier descriptor
    reg_write(REG_GAP_RELEASES, 0);
    first_log = model.out_log.size();
    expected.delete();
    expected.push_back(direct(1, 12, 5, 16, bench_cycle + 5));
    expected.push_back(direct(1, 11, 0, 16, bench_cycle + 5));
    expected.push_back(direct(0, 11, 1, 16, bench_cycle + 40));
    wait_delivered(3000, "gap with an earlier descriptor");
    expect_out_order(expected, first_log, "gap with an earlier descriptor");
    reg_expect(REG_GAP_RELEASES, 1, "gap with an earlier descriptor");
    reg_expect(REG_LATE_DROPS, 1, "gap with an earlier descriptor");

    // safe head forced first
    // The fifth flow 2 packet on link 0 waits in the descriptor table behind the four head slots.
    // Its later sequence keeps the flow 2 head safe, so that head goes before the flow 4 head of
    // link 1, which is safe too but further ahead.
    reg_write(REG_GAP_RELEASES, 0);
    reg_write(REG_LATE_DROPS, 0);
    first_log = model.out_log.size();
    expected.delete();
    for (int s = 5; s <= 9; s++)
      expected.push_back(direct(0, 2, s, 16, bench_cycle + 5));
    expected.push_back(direct(1, 4, 100, 16, bench_cycle + 5));
    wait_delivered(4000, "safe head forced first");
    expect_out_order(expected, first_log, "safe head forced first");
    reg_expect(REG_GAP_RELEASES, 2, "safe head forced first");
    reg_expect(REG_LATE_DROPS, 0, "safe head forced first");
  endtask

  // RUN 5: BUFFER FILL, ONE FLOW ON FOUR LINKS
  task automatic run_fill();
    trk_packet   expected[$];
    logic [31:0] value;
    int          retries;
    int          first_log;
    int          accepted_base[3];
    int          retry_base[3];
    int          limit_link[2];
    int          limit_flow[2];
    int          limit_base[2];
    int          pause;
    int          pause_seq;
    longint      start;
    longint      up_cycle;
    bring_up(16'h0200, 20'h00800, 16'h0000);
    route_mode = ROUTE_OFF;
    fabric_out_mode = 1;
    reg_write(REG_GAP_RELEASES, 0);
    cmd_corrupt_tx_packet[0] = 1;
    for (int s = 0; s < 64; s++)
      expected.push_back(direct(s % 4, 30, s, 276, 0));
    wait_cycles(3000);
    retries = 0;
    for (int l = 0; l < 4; l++)
      retries += stat_tx_retry_seen[l];
    $display("buffer fill: partners saw %0d retries, %0d delivered so far", retries, model.out_log.size());
    if (retries == 0)
      bench_error("buffer fill: the reorder buffer never answered packet-retry");
    if (stat_tx_not_accepted_seen[0] == 0)
      bench_error("buffer fill: the corrupted oldest packet was not refused");
    fabric_out_mode = 0;
    wait_delivered(8000, "buffer fill");
    expect_out_order(expected, 0, "buffer fill");
    reg_expect(REG_GAP_RELEASES, 0, "buffer fill");
    reg_expect(REG_LATE_DROPS, 0, "buffer fill");

    // LINK ENABLED LATE INTO FULL QUEUES
    reg_write(REG_LINK_ENABLE, 32'h5);
    partner_checks[1] = 0;
    partner_checks[3] = 0;
    reg_write(REG_GAP_RELEASES, 0);
    reg_write(REG_LATE_DROPS, 0);
    first_log = model.out_log.size();
    expected.delete();
    for (int l = 0; l < 3; l++) begin
      accepted_base[l] = stat_tx_released[l];
      retry_base[l] = stat_tx_retry_seen[l];
    end
    fabric_out_mode = 1;
    wait_cycles(2);
    // The flow index must be one that the design tracks, so it is taken below FLOWS.
    for (int s = 0; s < 120; s++)
      expected.push_back(direct(2 * (s % 2), model.flows - 1, s, 8, 0));
    start = bench_cycle;
    while (!(stat_tx_retry_seen[0] > retry_base[0] && stat_tx_retry_seen[2] > retry_base[2] &&
             stat_tx_released[0] - accepted_base[0] >= 53 && stat_tx_released[2] - accepted_base[2] >= 53) &&
           bench_cycle - start < 4000)
      wait_cycles(8);
    wait_cycles(100);
    $display("late link: links 0 and 2 took %0d and %0d packets, then saw %0d and %0d retries",
             stat_tx_released[0] - accepted_base[0], stat_tx_released[2] - accepted_base[2],
             stat_tx_retry_seen[0] - retry_base[0], stat_tx_retry_seen[2] - retry_base[2]);
    if (stat_tx_retry_seen[0] == retry_base[0] || stat_tx_retry_seen[2] == retry_base[2] ||
        stat_tx_released[0] - accepted_base[0] < 53 || stat_tx_released[2] - accepted_base[2] < 53)
      bench_error("late link: the receive queues of links 0 and 2 did not fill to 53 descriptors");
    reg_write(REG_LINK_ENABLE, 32'h7);
    wait_links_up(4'h2, 4000);
    partner_checks[1] = 1;
    up_cycle = bench_cycle;
    for (int s = 120; s < 140; s++)
      expected.push_back(direct(1, model.flows - 1, s, 8, 0));

    // The stall outlasts one gap timeout, so a timer running on the waiting link 1 head shows
    while ((stat_tx_released[1] - accepted_base[1] < 20 || bench_cycle - up_cycle < 'h800 + 200) &&
           bench_cycle - up_cycle < 6000)
      wait_cycles(8);
    $display("late link: link 1 took %0d packets, %0d retries; fabric_out_ready rises at cycle %0d",
             stat_tx_released[1] - accepted_base[1], stat_tx_retry_seen[1] - retry_base[1], bench_cycle);
    reg_expect(REG_GAP_RELEASES, 0, "late link, during the stall");
    reg_expect(REG_LATE_DROPS, 0, "late link, during the stall");
    fabric_out_mode = 0;
    wait_delivered(8000, "late link");
    pause = 0;
    pause_seq = -1;
    for (int i = first_log + 1; i < model.out_log.size(); i++)
      if (model.out_log[i].out_cycle - model.out_log[i - 1].out_cycle > pause) begin
        pause = int'(model.out_log[i].out_cycle - model.out_log[i - 1].out_cycle);
        pause_seq = model.out_log[i].seq_number;
      end
    if (model.out_log.size() > first_log)
      $display("late link: %0d packets left from cycle %0d to %0d, longest pause %0d cycles before seq %0d",
               model.out_log.size() - first_log, model.out_log[first_log].out_cycle,
               model.out_log[model.out_log.size() - 1].out_cycle, pause, pause_seq);
    expect_out_order(expected, first_log, "late link");
    reg_expect(REG_GAP_RELEASES, 0, "late link");
    reg_expect(REG_LATE_DROPS, 0, "late link");

    // ADMISSION LIMIT OF 53 DESCRIPTORS
    // Links 1 and 3 each carry one flow whose first packet is held back, so no descriptor leaves
    // and each link takes exactly 53 packets before it answers packet-retry. The packets are
    // spaced so that every admission sees the descriptors of the packets before it.
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_links_up(4'h8, 4000);
    partner_checks[3] = 1;
    reg_write(REG_GAP_TIMEOUT, 32'h4000);
    first_log = model.out_log.size();
    start = bench_cycle;
    for (int i = 0; i < 2; i++) begin
      limit_link[i] = 2 * i + 1;
      limit_flow[i] = model.flows - 3 - i;
      limit_base[i] = model.receive_next[limit_flow[i]];
      accepted_base[i] = stat_tx_released[limit_link[i]];
      retry_base[i] = stat_tx_retry_seen[limit_link[i]];
      for (int s = 1; s <= 60; s++)
        void'(direct(limit_link[i], limit_flow[i], limit_base[i] + s, 8, start + 10 + 24 * s));
    end
    while (!(stat_tx_retry_seen[1] > retry_base[0] && stat_tx_retry_seen[3] > retry_base[1]) &&
           bench_cycle - start < 4000)
      wait_cycles(8);
    wait_cycles(100);
    for (int i = 0; i < 2; i++) begin
      $display("admission limit: link %0d took %0d packets, then saw %0d retries", limit_link[i],
               stat_tx_released[limit_link[i]] - accepted_base[i],
               stat_tx_retry_seen[limit_link[i]] - retry_base[i]);
      if (stat_tx_released[limit_link[i]] - accepted_base[i] != 53 ||
          stat_tx_retry_seen[limit_link[i]] == retry_base[i])
        bench_error($sformatf("admission limit: link %0d took %0d packets of a waiting flow before packet-retry, expected 53",
                              limit_link[i], stat_tx_released[limit_link[i]] - accepted_base[i]));
      void'(direct(0, limit_flow[i], limit_base[i], 8, 0));
    end
    wait_delivered(8000, "admission limit");
    reg_expect(REG_GAP_RELEASES, 0, "admission limit");
    reg_expect(REG_LATE_DROPS, 0, "admission limit");
  endtask

  // RUN 6: CORE RESET AND TRUNK RESTART
  logic [1:0]  side_write_response;
  logic [1:0]  side_read_response;
  logic [31:0] side_read_data;
  bit          side_completed;
  bit          side_done;
  longint      side_taken_cycle;
  longint      reset_fall_cycle;
  longint      reset_rise_cycle;
  int          accepts_at_reset;
  int          out_at_reset;

  task automatic side_access(input bit do_write, input logic [11:0] address, input logic [31:0] data);
    side_done = 0;
    axi_access(do_write, address, data, 4'hF, 0, !do_write, address, side_write_response, side_read_response,
               side_read_data, side_completed);
    side_taken_cycle = do_write ? axi_write_cycle : axi_read_cycle;
    side_done = 1;
  endtask

  // Bookkeeping once the design is in reset: what it held is gone and it will restart as initiator
  task automatic core_reset_entered();
    model.write_off_pending();
    model.reset_sequences();
    model.salt = '0;
    for (int l = 0; l < 4; l++) begin
      dut_link_enable[l] = 0;
      dut_done_seen[l] = 0;
    end
    dut_may_request = 1;
    accepts_at_reset = dut_accepts_total();
    out_at_reset = model.out_packets;
  endtask

  // Core reset with an access at the assertion edge, released after 32 cycles
  task automatic core_reset_in_traffic(input bit flush_partners, input bit side_write);
    @(posedge axi_clk);
    rst_n <= 1'b0;
    reset_fall_cycle = bench_cycle;
    axi_write_cycle = -1;
    axi_read_cycle = -1;
    fork
      side_access(side_write, side_write ? REG_LINK_BIAS : REG_ID, 32'h0000_0033);
    join_none
    route_discard = flush_partners;
    if (flush_partners)
      for (int l = 0; l < 4; l++)
        partner_flush[l] = 1;
    fabric_in_abort = 1;
    for (int l = 0; l < 4; l++)
      partner_checks[l] = 0;
    wait_cycles(8);
    core_reset_entered();
    if (flush_partners)
      reset_route();
    wait_cycles(24);
    route_discard = 0;
    @(posedge axi_clk);
    rst_n <= 1'b1;
    reset_rise_cycle = bench_cycle;
  endtask

  // Core reset of 150 cycles, the far end reset with it when both is set
  task automatic core_reset_long(input bit both);
    @(posedge axi_clk);
    rst_n <= 1'b0;
    fabric_in_abort = 1;
    for (int l = 0; l < 4; l++)
      partner_checks[l] = 0;
    wait_cycles(8);
    core_reset_entered();
    if (both) begin
      far_reset_begin();
      reset_route();
    end
    wait_cycles(142);
    @(posedge axi_clk);
    rst_n <= 1'b1;
    if (both) begin
      wait_cycles(20);
      far_reset_end(1'b0);
    end
  endtask

  // FAR END CORE RESET
  // The partners drop every word and everything they hold, then the far end restarts the trunk as
  // initiator. Its links start again as far_link_enable gives them.
  task automatic far_reset_begin();
    far_in_reset = 1;
    for (int l = 0; l < 4; l++) begin
      partner_ack_hold[l] = 0;
      partner_checks[l] = 0;
      from_partner[l].delete();
    end
    pool.delete();
    pool_wait_since = -1;
  endtask

  task automatic far_reset_end(input bit links_enabled);
    far_clear_flags();
    far_all_acknowledged = 0;
    far_restarting = 1;
    far_initiator = 1;
    far_begin_cycle = bench_cycle;
    for (int l = 0; l < 4; l++) begin
      far_done_mode[l] = 0;
      far_link_enable[l] = links_enabled;
    end
    far_in_reset = 0;
  endtask

  function automatic int accepts_from_far();
    return stat_rx_accepts_sent[0] + stat_rx_accepts_sent[1] + stat_rx_accepts_sent[2] + stat_rx_accepts_sent[3];
  endfunction

  // The design's restart as responder has begun once every link has acknowledged, and it takes
  // no packet from fabric_in until it ends. Everything in flight is written off there, except
  // a packet that fabric_out has already started. The design then held every packet that it
  // took from fabric_in after order_base and for which no packet-accepted reached it after
  // sent_base.
  task automatic far_reset_alone(input string what, input int order_base, input int sent_base, output int lost);
    int     leaving;
    longint start;
    longint first_request;
    logic [31:0] status;
    dut_may_request = 0;
    far_reset_begin();
    wait_cycles(150);
    far_reset_end(1'b1);
    start = bench_cycle;
    while (!far_all_acknowledged && far_restarting && bench_cycle - start < 3000)
      wait_cycles(1);
    if (!far_all_acknowledged)
      bench_error($sformatf("%s: the design did not acknowledge the request on every link", what));
    leaving = -1;
    if (out_in_packet && out_bytes.size() >= 8)
      leaving = {out_bytes[6], out_bytes[7]};
    else if (fabric_out_valid === 1'b1 && fabric_out_sop === 1'b1)
      leaving = int'(fabric_out_data[79:64]);
    lost = model.next_order - order_base - (accepts_from_far() - sent_base);
    first_request = -1;
    for (int l = 0; l < 4; l++)
      foreach (request_sent[l][i])
        if (request_sent[l][i] >= far_begin_cycle && (first_request < 0 || request_sent[l][i] < first_request))
          first_request = request_sent[l][i];
    model.write_off_at_restart(leaving);
    next_release = model.next_order;
    pool.delete();
    reg_read(REG_RESTART_STATUS, status);
    $display("%s: far end reset at cycle %0d, out of reset at %0d, first link-request of the design's restart at %0d, acknowledged on every link at %0d, RESTART_STATUS then %h, %0d packets held by the design",
             what, far_begin_cycle - 150, far_begin_cycle, first_request, bench_cycle, status, lost);
    if (status[0] === 1'b1 && status[1] !== 1'b0)
      bench_error($sformatf("%s: RESTART_STATUS %h shows an initiator while the far end restarts", what, status));
  endtask

  // Counters after a restart against the bench's count of the design's packet-accepted symbols.
  // Every packet the design accepts leaves fabric_out, is dropped as late, flushed or discarded.
  task automatic check_restart_counters(input string what, input int accepts, input int out_packets,
                                        input int timeouts, input int tx_lost, input bit responder);
    logic [31:0] lost;
    logic [31:0] late;
    logic [31:0] gap;
    logic [31:0] out;
    logic [31:0] restarts;
    logic [31:0] discards;
    logic [31:0] flushes;
    logic [31:0] timed_out;
    reg_read(REG_TX_LOST, lost);
    reg_read(REG_LATE_DROPS, late);
    reg_read(REG_GAP_RELEASES, gap);
    reg_read(REG_FABRIC_OUT_PACKETS, out);
    reg_read(REG_RESTARTS, restarts);
    reg_read(REG_RESTART_DISCARDS, discards);
    reg_read(REG_RESTART_FLUSHES, flushes);
    reg_read(REG_RESTART_TIMEOUTS, timed_out);
    $display("%s: RESTARTS %0d, RESTART_DISCARDS %0d, RESTART_FLUSHES %0d, RESTART_TIMEOUTS %0d, TX_LOST %0d, LATE_DROPS %0d, GAP_RELEASES %0d, FABRIC_OUT_PACKETS %0d, packet-accepted sent %0d",
             what, restarts, discards, flushes, timed_out, lost, late, gap, out, accepts);
    if (restarts != 1)
      bench_error($sformatf("%s: RESTARTS reads %0d, expected 1", what, restarts));
    if (timed_out != 32'(timeouts))
      bench_error($sformatf("%s: RESTART_TIMEOUTS reads %0d, expected %0d", what, timed_out, timeouts));
    if (late != 0 || gap != 0)
      bench_error($sformatf("%s: LATE_DROPS %0d and GAP_RELEASES %0d after a restart", what, late, gap));
    if (out != 32'(out_packets))
      bench_error($sformatf("%s: FABRIC_OUT_PACKETS reads %0d, the bench saw %0d", what, out, out_packets));
    if (tx_lost >= 0 && lost != 32'(tx_lost))
      bench_error($sformatf("%s: TX_LOST reads %0d, the design held %0d packets", what, lost, tx_lost));
    if (responder && discards != 0)
      bench_error($sformatf("%s: RESTART_DISCARDS reads %0d at a responder", what, discards));
    if (!responder && flushes != 0)
      bench_error($sformatf("%s: RESTART_FLUSHES reads %0d at an initiator", what, flushes));
    if (32'(accepts) != out + late + flushes + discards)
      bench_error($sformatf("%s: %0d packets accepted, but %0d out, %0d late, %0d flushed and %0d discarded",
                            what, accepts, out, late, flushes, discards));
  endtask

  task automatic clear_restart_counters();
    reg_write(REG_TX_LOST, 0);
    reg_write(REG_LATE_DROPS, 0);
    reg_write(REG_GAP_RELEASES, 0);
    reg_write(REG_FABRIC_OUT_PACKETS, 0);
    reg_write(REG_RESTARTS, 0);
    reg_write(REG_RESTART_DISCARDS, 0);
    reg_write(REG_RESTART_FLUSHES, 0);
    reg_write(REG_RESTART_TIMEOUTS, 0);
  endtask

  task automatic show_far_end(input string what);
    $display("%s: far end restarts %0d (%0d by timeout), released %0d %0d %0d %0d, discarded %0d %0d %0d %0d, retried %0d %0d %0d %0d",
             what, far_restarts, far_restart_timeouts, far_tx_lost[0], far_tx_lost[1], far_tx_lost[2],
             far_tx_lost[3], far_discards[0], far_discards[1], far_discards[2], far_discards[3], far_retries[0],
             far_retries[1], far_retries[2], far_retries[3]);
    $display("%s: design sent %0d %0d %0d %0d requests, %0d %0d %0d %0d acknowledges, %0d %0d %0d %0d dones", what,
             stat_requests_seen[0], stat_requests_seen[1], stat_requests_seen[2], stat_requests_seen[3],
             stat_acknowledges_seen[0], stat_acknowledges_seen[1], stat_acknowledges_seen[2],
             stat_acknowledges_seen[3], stat_dones_seen[0], stat_dones_seen[1], stat_dones_seen[2],
             stat_dones_seen[3]);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          completed;
    int          lost;
    int          far_before;
    int          flow;
    int          other;
    int          delivered;
    int          first_log;
    int          accepts_base;
    int          out_base;
    int          order_base;
    int          sent_base;
    int          errors_seen;
    int          rejects_sent;
    longint      end_cycle;
    longint      start;
    logic [31:0] late_drops;
    logic [31:0] gap_releases;
    string       what;
    trk_packet   expected[$];
    bring_up(16'h0180, 20'h04000, 16'h2468);
    make_keys(24);
    route_mode = ROUTE_RANDOM;
    offer_random(120, 8, 276, 10);
    wait_cycles(700);

    // FLUSHED PARTNERS, WRITE AT THE ASSERTION EDGE
    // In the first cycle after the reset a write and a read of RESTART_STATUS go together, and a
    // counter is read next.
    core_reset_in_traffic(1, 1);
    axi_access(1, REG_ACK_TIMEOUT, 32'h0180, 4'hF, 0, 1, REG_RESTART_STATUS, write_response, read_response, value,
               completed);
    if (!completed || write_response != 2'b00 || read_response != 2'b00 || value != RESTART_STATUS_RESET)
      bench_error($sformatf("write and read in the first cycle after a core reset: responses %b %b, RESTART_STATUS %h",
                            write_response, read_response, value));
    reg_expect(REG_RESTARTS, 0, "counter in the first access after a core reset");
    while (!side_done)
      wait_cycles(1);
    $display("write at the core reset edge: taken at cycle %0d (reset from %0d to %0d), response %b",
             side_taken_cycle, reset_fall_cycle, reset_rise_cycle, side_write_response);
    if (!side_completed || !(side_write_response inside {2'b00, 2'b10}))
      bench_error($sformatf("write at the core reset edge: completed %0d response %b", side_completed,
                            side_write_response));
    if (side_taken_cycle > reset_fall_cycle + 3 && side_taken_cycle <= reset_rise_cycle)
      bench_error("write taken while the core was in reset");
    if (side_taken_cycle > reset_rise_cycle) begin
      if (side_write_response != 2'b00)
        bench_error("write taken after the core reset was not answered OKAY");
      reg_expect(REG_LINK_BIAS, 32'h33, "write held over a core reset");
    end else begin
      reg_expect(REG_LINK_BIAS, 32'h10, "after a core reset");
    end
    reg_expect(REG_ACK_TIMEOUT, 32'h0180, "write in the first cycle after a core reset");
    reg_expect(REG_LINK_ENABLE, 0, "after a core reset");
    reg_expect(REG_FABRIC_OUT_PACKETS, 0, "after a core reset");

    reg_write(REG_HASH_SALT, 32'h0000_2468);
    model.salt = 16'h2468;
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_links_up(4'hF, 4000);
    wait_restart_both(4000, "core reset with flushed partners");
    for (int l = 0; l < 4; l++) begin
      partner_checks[l] = 1;
      reg_read(REG_LINK_STATUS + 12'(4 * l), status);
      if (status[4:0] != partner_rx_expected[l] && partner_held_count[l] == 0)
        bench_error($sformatf("link %0d: next transmit ackID %0d, partner expects %0d", l, status[4:0],
                              partner_rx_expected[l]));
    end
    offer_random(120, 8, 276, 8);
    wait_delivered(20000, "traffic after a core reset");
    wait_partners_idle(2000);
    wait_cycles(50);
    check_restart_counters("core reset with flushed partners", dut_accepts_total() - accepts_at_reset,
                           model.out_packets - out_at_reset, 0, 0, 0);
    $display("core reset: %0d packets written off, %0d delivered", model.count_state(PKT_WRITTEN_OFF),
             model.count_state(PKT_DELIVERED));

    // CORE RESET ALONE IN TRAFFIC
    // Read at the assertion edge, write in the first cycle after. The partners keep what they
    // hold, so the first packets the design takes in after the reset were stamped before it and
    // must be discarded until the far end's first trunk-restart symbol on their link.
    far_before = far_restarts;
    fabric_out_mode = 2;
    offer_random(100, 8, 276, 8);
    wait_cycles(300);
    fabric_out_mode = 1;
    for (int l = 0; l < 4; l++)
      partner_hold[l] = 1;
    wait_cycles(200);

    // A short acknowledge timeout keeps the partners asking for link status while the design is
    // in reset. Their answers to the design's link-requests wait 250 cycles, so the design's links
    // stay down while the partners adopt its ackID 0 and send old packets again.
    for (int l = 0; l < 4; l++)
      partner_timeout[l] = 60;
    core_reset_in_traffic(0, 0);
    $display("core reset alone: partners hold %0d %0d %0d %0d packets", partner_held_count[0],
             partner_held_count[1], partner_held_count[2], partner_held_count[3]);
    for (int l = 0; l < 4; l++)
      partner_hold[l] = 0;
    reg_write(REG_HASH_SALT, 32'h0000_9A9A);
    reg_expect(REG_HASH_SALT, 32'h0000_9A9A, "write in the first cycle after a core reset");
    model.salt = 16'h9A9A;
    while (!side_done)
      wait_cycles(1);
    $display("read at the core reset edge: taken at cycle %0d (reset from %0d to %0d), response %b",
             side_taken_cycle, reset_fall_cycle, reset_rise_cycle, side_read_response);
    if (!side_completed || !((side_read_response == 2'b00 && side_read_data == ID_VALUE) ||
                             (side_read_response == 2'b10 && side_read_data == 0)))
      bench_error($sformatf("read at the core reset edge: response %b data %h", side_read_response, side_read_data));
    if (side_taken_cycle > reset_fall_cycle + 3 && side_taken_cycle <= reset_rise_cycle)
      bench_error("read taken while the core was in reset");
    if (side_taken_cycle > reset_rise_cycle && side_read_response != 2'b00)
      bench_error("read taken after the core reset was not answered OKAY");
    reg_write(REG_ACK_TIMEOUT, 32'h0180);
    reg_write(REG_GAP_TIMEOUT, 32'h0800);
    for (int l = 0; l < 4; l++)
      partner_ack_release[l] = bench_cycle + 250;
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_links_up(4'hF, 4000);
    wait_restart_both(4000, "core reset alone");
    for (int l = 0; l < 4; l++) begin
      partner_checks[l] = 1;
      partner_timeout[l] = 1500;
    end
    offer_random(80, 8, 276, 8);
    fabric_out_mode = 0;
    wait_delivered(12000, "traffic after a core reset alone");
    wait_partners_idle(2000);
    wait_cycles(50);
    check_restart_counters("core reset alone", dut_accepts_total() - accepts_at_reset,
                           model.out_packets - out_at_reset, 0, 0, 0);
    show_far_end("core reset alone");
    if (far_restarts != far_before + 1)
      bench_error($sformatf("core reset alone: the far end restarted %0d times", far_restarts - far_before));

    // FAR END RESET ALONE
    // The far end holds its acknowledgements, so the design keeps every packet it sent, and
    // fabric_out stalls, so the reorder buffer holds packets too. Both go at the restart. Short
    // packets leave several released packets waiting in the egress as the restart begins, and
    // only the one already on fabric_out may still leave.
    reg_write(REG_ACK_TIMEOUT, 32'h2000);
    clear_restart_counters();
    accepts_base = dut_accepts_total();
    out_base = model.out_packets;
    order_base = model.next_order;
    sent_base = accepts_from_far();
    far_before = far_restarts;
    fabric_out_mode = 1;
    for (int l = 0; l < 4; l++)
      partner_ack_hold[l] = 1;
    offer_random(48, 8, 32, 4);
    start = bench_cycle;
    while ((fabric_in_queue.size() > 0 || in_packet != null) && bench_cycle - start < 3000)
      wait_cycles(4);
    wait_cycles(300);
    far_reset_alone("far end reset alone", order_base, sent_base, lost);
    fabric_out_mode = 0;
    wait_restart_both(4000, "far end reset alone");
    for (int l = 0; l < 4; l++)
      partner_checks[l] = 1;
    offer_random(60, 8, 276, 6);
    wait_delivered(12000, "traffic after a far end reset");
    wait_partners_idle(2000);
    wait_cycles(50);
    check_restart_counters("far end reset alone", dut_accepts_total() - accepts_base, model.out_packets - out_base,
                           0, lost, 1);
    show_far_end("far end reset alone");
    if (far_restarts != far_before + 1)
      bench_error($sformatf("far end reset alone: the far end restarted %0d times", far_restarts - far_before));
    reg_write(REG_ACK_TIMEOUT, 32'h0180);

    // REVIEW CASE C2
    // The far end stamps flow X itself. After X0 to X99 the design expects X100, the far end is
    // reset, and X0 onwards must leave in order with none taken for late.
    route_mode = ROUTE_OFF;
    flow = model.flows - 1;
    while (flow > 0 && model.receive_next[flow] != 0)
      flow--;
    for (int s = 0; s < 100; s++)
      void'(direct(s % 4, flow, s, 16, 0));
    wait_delivered(6000, "review case C2, X0 to X99");
    clear_restart_counters();
    far_reset_alone("review case C2", model.next_order, accepts_from_far(), lost);
    wait_restart_both(4000, "review case C2");
    first_log = model.out_log.size();
    for (int s = 0; s < 20; s++)
      expected.push_back(direct(s % 4, flow, s, 16, 0));
    wait_delivered(4000, "review case C2, X0 to X19 after the far end reset");
    expect_out_order(expected, first_log, "review case C2");
    reg_expect(REG_LATE_DROPS, 0, "review case C2");
    reg_expect(REG_GAP_RELEASES, 0, "review case C2");
    reg_expect(REG_RESTARTS, 1, "review case C2");
    $display("review case C2: X0 to X19 of flow %0d left in order after the far end reset", flow);

    // FAR END RESET AFTER A RELEASE OF EACH FLOW
    // A restart must clear the expected sequence of every flow, the one released last included,
    // so each flow in turn is released last before a far end reset.
    for (int last = 0; last < model.flows; last++) begin
      what = $sformatf("far end reset after a release of flow %0d", last);
      model.resolve_lost();
      other = (last + model.flows / 2) % model.flows;
      for (int s = 0; s < 3; s++) begin
        void'(direct(s % 4, other, model.receive_next[other] + s, 16, 0));
        void'(direct((s + 1) % 4, last, model.receive_next[last] + s, 16, 0));
      end
      wait_delivered(2000, what);
      void'(direct(last % 4, last, model.receive_next[last], 16, 0));
      wait_delivered(1000, what);
      if (model.out_log[model.out_log.size() - 1].flow != last)
        bench_error($sformatf("%s: the last packet out before the reset is of flow %0d", what,
                              model.out_log[model.out_log.size() - 1].flow));
      reg_write(REG_LATE_DROPS, 0);
      reg_write(REG_GAP_RELEASES, 0);
      reg_write(REG_RESTARTS, 0);
      far_reset_alone(what, model.next_order, accepts_from_far(), lost);
      wait_restart_both(4000, what);
      for (int l = 0; l < 4; l++)
        partner_checks[l] = 1;

      first_log = model.out_log.size();
      expected.delete();
      for (int s = 0; s < 6; s++) begin
        expected.push_back(direct(s % 4, last, s, 16, 0));
        expected.push_back(direct((s + 2) % 4, other, s, 16, 0));
      end
      wait_delivered(2000, what);
      delivered = 0;
      foreach (expected[i])
        if (model.records[expected[i].id].state == PKT_DELIVERED)
          delivered++;
      reg_read(REG_LATE_DROPS, late_drops);
      reg_read(REG_GAP_RELEASES, gap_releases);
      if (delivered != expected.size() || model.out_log.size() - first_log != expected.size() ||
          late_drops != 0 || gap_releases != 0)
        bench_error($sformatf("%s: %0d of %0d packets of flows %0d and %0d from seq 0 delivered, %0d out, LATE_DROPS %0d, GAP_RELEASES %0d",
                              what, delivered, expected.size(), last, other, model.out_log.size() - first_log,
                              late_drops, gap_releases));
      reg_expect(REG_RESTARTS, 1, what);
    end
    $display("far end reset after a release of each of the %0d flows: both flows of each case left in order from seq 0",
             model.flows);

    // BOTH ENDS RESET TOGETHER
    // Software enables the links in another order at each end. The far end's first request on
    // link 2 is corrupted on the wire, and so is the design's first trunk-restart symbol on link 1.
    route_mode = ROUTE_RANDOM;
    fabric_out_mode = 2;
    offer_random(60, 8, 276, 6);
    wait_cycles(400);
    far_before = far_restarts;
    far_follows_dut = 0;
    for (int l = 0; l < 4; l++)
      partner_timeout[l] = 400;
    core_reset_long(1);
    errors_seen = stat_tx_not_accepted_seen[2];
    rejects_sent = stat_rx_not_accepted_sent[1];
    cmd_corrupt_tx_trunk[2] = 1;
    cmd_corrupt_rx_trunk[1] = 1;
    reg_write(REG_ACK_TIMEOUT, 32'h0100);
    reg_write(REG_GAP_TIMEOUT, 32'h0800);
    fork
      begin
        reg_write(REG_LINK_ENABLE, 32'h4);
        wait_cycles(60);
        reg_write(REG_LINK_ENABLE, 32'h5);
        wait_cycles(60);
        reg_write(REG_LINK_ENABLE, 32'hD);
        wait_cycles(60);
        reg_write(REG_LINK_ENABLE, 32'hF);
      end
      begin
        wait_cycles(30);
        far_link_enable[1] = 1;
        wait_cycles(45);
        far_link_enable[3] = 1;
        wait_cycles(45);
        far_link_enable[0] = 1;
        wait_cycles(45);
        far_link_enable[2] = 1;
      end
    join
    wait_links_up(4'hF, 4000);
    wait_restart_both(6000, "both ends reset");
    far_follows_dut = 1;
    if (cmd_corrupt_tx_trunk[2] != 0 || cmd_corrupt_rx_trunk[1] != 0)
      bench_error("both ends reset: a corrupted trunk-restart symbol was never sent");
    if (stat_tx_not_accepted_seen[2] == errors_seen || stat_tx_reject_cause[2] != CAUSE_SYMBOL)
      bench_error($sformatf("both ends reset: corrupted trunk-restart symbol on link 2 answered by %0d packet-not-accepted, last cause %0d",
                            stat_tx_not_accepted_seen[2] - errors_seen, stat_tx_reject_cause[2]));
    if (stat_rx_not_accepted_sent[1] == rejects_sent)
      bench_error("both ends reset: the partner did not refuse the corrupted symbol on link 1");
    for (int l = 0; l < 4; l++) begin
      partner_checks[l] = 1;
      partner_timeout[l] = 1500;
    end
    offer_random(60, 8, 276, 6);
    fabric_out_mode = 0;
    wait_delivered(12000, "traffic after both ends reset");
    wait_partners_idle(2000);
    wait_cycles(50);
    check_restart_counters("both ends reset", dut_accepts_total() - accepts_at_reset,
                           model.out_packets - out_at_reset, 0, 0, 0);
    reg_expect(REG_RESTART_DISCARDS, 0, "both ends reset");
    show_far_end("both ends reset");
    if (far_restarts != far_before + 1)
      bench_error($sformatf("both ends reset: the far end restarted %0d times", far_restarts - far_before));

    // LINK ENABLED AT ONE END ONLY
    // The far end never enables link 3, so the design waits for its acknowledge there until the
    // restart timer runs out, GAP_TIMEOUT cycles after the last acknowledge or done it received.
    far_before = far_restarts;
    far_follows_dut = 0;
    far_link_enable[3] = 0;
    core_reset_long(0);
    reg_write(REG_ACK_TIMEOUT, 32'h0100);
    reg_write(REG_GAP_TIMEOUT, 32'h0600);
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_links_up(4'h7, 4000);
    start = bench_cycle;
    while (far_restarting && bench_cycle - start < 2000)
      wait_cycles(4);
    reg_read(REG_RESTART_STATUS, status);
    if (status[0] !== 1'b1 || status[7:4] !== 4'b1000)
      bench_error($sformatf("link at one end only: RESTART_STATUS %h while link 3 is awaited", status));
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_LINK_STATUS + 12'(4 * l), value);
      if (value[31] !== (l < 3) || value[29] !== (l < 3))
        bench_error($sformatf("link at one end only: LINK_STATUS %0d reads %h while link 3 is awaited", l, value));
    end
    wait_restart_end(4000, "link at one end only", end_cycle);
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_LINK_STATUS + 12'(4 * l), value);
      if (value[31:29] !== 3'b000)
        bench_error($sformatf("link at one end only: LINK_STATUS %0d reads %h after the restart", l, value));
    end
    $display("link at one end only: last acknowledge or done sent at cycle %0d, restart over by cycle %0d (%0d later)",
             far_last_symbol_cycle, end_cycle, end_cycle - far_last_symbol_cycle);
    if (end_cycle - far_last_symbol_cycle < 'h600 || end_cycle - far_last_symbol_cycle > 'h600 + 48)
      bench_error($sformatf("link at one end only: the restart ended %0d cycles after the last acknowledge or done, GAP_TIMEOUT %0d",
                            end_cycle - far_last_symbol_cycle, 'h600));
    reg_read(REG_RESTART_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1)
      bench_error($sformatf("link at one end only: RESTART_STATUS %h after the restart timeout", status));
    reg_expect(REG_RESTART_TIMEOUTS, 1, "link at one end only");
    reg_expect(REG_RESTARTS, 1, "link at one end only");
    reg_write(REG_LINK_ENABLE, 32'h7);
    for (int l = 0; l < 3; l++)
      partner_checks[l] = 1;
    offer_random(40, 8, 276, 6);
    wait_delivered(8000, "traffic after a restart timeout");
    wait_partners_idle(2000);
    wait_cycles(50);
    check_restart_counters("link at one end only", dut_accepts_total() - accepts_at_reset,
                           model.out_packets - out_at_reset, 1, 0, 0);
    if (far_restarts != far_before + 1 || far_restart_timeouts != 0)
      bench_error($sformatf("link at one end only: the far end restarted %0d times, %0d by timeout",
                            far_restarts - far_before, far_restart_timeouts));
  endtask

  // RUN 7: AXI RESET ALONE
  task automatic run_axi_reset();
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          completed;
    bring_up(16'h0180, 20'h04000, 16'h0F0F);
    make_keys(24);
    route_mode = ROUTE_RANDOM;
    offer_random(160, 8, 276, 8);
    wait_cycles(800);
    axi_quiet_check = 1;
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    fork
      side_access(1, REG_LINK_BIAS, 32'h0000_00E7);
    join_none
    repeat (12) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    axi_access(0, '0, '0, '0, 0, 1, REG_ID, write_response, read_response, value, completed);
    if (!completed || read_response != 2'b00 || value != ID_VALUE)
      bench_error($sformatf("read in the first cycle after an AXI reset: completed %0d response %b data %h",
                            completed, read_response, value));
    axi_quiet_check = 0;
    reg_read(REG_LINK_BIAS, value);
    if (value != 32'h10 && value != 32'hE7)
      bench_error($sformatf("write cut by an AXI reset left LINK_BIAS at %h", value));
    $display("write cut by the AXI reset: LINK_BIAS reads %h", value);
    reg_expect(REG_LINK_ENABLE, 32'hF, "after an AXI reset");
    reg_expect(REG_HASH_SALT, 32'h0F0F, "after an AXI reset");
    reg_expect(REG_ACK_TIMEOUT, 32'h0180, "after an AXI reset");
    wait_delivered(30000, "traffic across an AXI reset");
    wait_partners_idle(2000);
    wait_cycles(100);
    check_counters_lossless(1);
  endtask

  // RUN 8: LINK DISABLED AND ENABLED IN TRAFFIC
  function automatic int forwarded_in_flight();
    int count;
    count = 0;
    foreach (model.records[id])
      if (model.records[id].state == PKT_IN_FLIGHT && arrival_link.exists(id))
        count++;
    return count;
  endfunction

  // RESTART-FROM-RETRY DUE AT A DISABLE
  // The partner stalls link 3 inside a packet and only then sends its packet-retry, so the
  // restart-from-retry is still due when software disables the link. The packet is released as
  // lost, and a restart-from-retry after the link starts again is an error at the partner.
  task automatic retry_over_disable();
    trk_packet   packet;
    logic [31:0] value;
    int          retries;
    longint      start;

    wait_partners_idle(1000);
    reg_write(REG_TX_LOST, 0);
    reg_write(REG_LINK_BIAS, 32'hFF);
    partner_ack_hold[3] = 1;
    cmd_retry_rx_packet[3] = 1;
    retries = stat_rx_retry_sent[3];
    packet = hashed_packet(3, 276);
    fabric_in_queue.push_back(packet);
    start = bench_cycle;
    while (stat_rx_retry_sent[3] == retries && bench_cycle - start < 500)
      wait_cycles(1);
    if (stat_rx_retry_sent[3] == retries)
      bench_error("retry over a disable: no packet reached link 3");

    // stall, then retry
    partner_ready_hold[3] = 1;
    wait_cycles(8);
    partner_ack_hold[3] = 0;
    wait_cycles(40);
    if (partner_ack_backlog[3] != 0)
      bench_error("retry over a disable: the packet-retry did not leave the partner");

    partner_checks[3] = 0;
    reg_write(REG_LINK_ENABLE, 32'h7);
    wait_cycles(40);
    partner_ready_hold[3] = 0;
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_links_up(4'h8, 2000);
    partner_checks[3] = 1;
    reg_write(REG_LINK_BIAS, 32'h10);
    wait_partners_idle(1000);
    wait_cycles(40);
    reg_read(REG_TX_LOST, value);
    if (value != 1)
      bench_error($sformatf("retry over a disable: TX_LOST reads %0d, expected the retried packet alone", value));
    $display("retry over a disable: packet %0d retried on link 3 and released at the disable", packet.id);
    model.resolve_lost();
  endtask

  // TRUNK-RESTART REQUEST ON A LINK THAT IS NOT LIVE
  // A request on rx_data while rx_valid is low, and one sent while link 3 is disabled, must both
  // be dropped. Either one taken would start a restart as responder.
  task automatic request_not_live();
    logic [31:0] status;

    reg_write(REG_RESTARTS, 0);
    partner_idle_data[3] = make_symbol(STYPE0_STATUS, 5'd0, BUFFER_STATUS, STYPE1_TRUNK, CMD_REQUEST);
    partner_idle_k[3] = 4'b1000;
    wait_cycles(200);
    partner_idle_data[3] = '0;
    partner_idle_k[3] = '0;
    reg_read(REG_RESTART_STATUS, status);
    if (status[0] !== 1'b0)
      bench_error($sformatf("request while rx_valid is low: RESTART_STATUS reads %h", status));

    partner_checks[3] = 0;
    reg_write(REG_LINK_ENABLE, 32'h7);
    wait_cycles(20);
    cmd_stray_request_tx[3] = 2;
    wait_cycles(200);
    if (cmd_stray_request_tx[3] != 0)
      bench_error("request on a disabled link: the partner did not send it");
    reg_read(REG_RESTART_STATUS, status);
    if (status[0] !== 1'b0)
      bench_error($sformatf("request on a disabled link: RESTART_STATUS reads %h", status));
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_links_up(4'h8, 2000);
    partner_checks[3] = 1;
    reg_expect(REG_RESTARTS, 0, "requests on link 3 while it was not live");
  endtask

  task automatic run_link_disable();
    logic [31:0] value;
    logic [31:0] lost_count;
    logic [31:0] late_count;
    logic [31:0] gap_count;
    logic [31:0] late_seen;
    logic [31:0] gap_seen;
    int          gap_timeout;
    int          boundary;
    int          good_before;
    int          lost;
    int          lost_flows;
    int          arrivals;
    int          backlog;
    int          receive_drain;
    int          dropped;
    bit          flow_hit[int];
    bit          settled;
    string       fate;
    longint      disable_cycle;
    longint      up_cycle;
    longint      quiet_since;
    longint      drained_cycle;
    longint      deadline;
    trk_record   record;

    gap_timeout = 'h800;
    bring_up(16'h0100, 20'(gap_timeout), 16'h7777);
    make_keys(24);
    route_mode = ROUTE_RANDOM;
    route_skip_cycles = 500;
    model.mode = ORDER_LOSSY;
    offer_random(240, 8, 276, 10);
    wait_cycles(1000);
    partner_checks[2] = 0;
    reg_write(REG_LINK_ENABLE, 32'hB);
    disable_cycle = axi_write_cycle;
    wait_cycles(400);
    reg_read(REG_LINK_STATUS + 12'd8, value);
    if (value[25] || value[24])
      bench_error($sformatf("disabled link 2 status %h", value));
    good_before = stat_rx_good[2];
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_links_up(4'h4, 4000);
    partner_checks[2] = 1;
    up_cycle = bench_cycle;
    boundary = model.next_order;
    $display("link 2 disabled at cycle %0d, up again at cycle %0d", disable_cycle, up_cycle);

    // transmit drain
    // Every offered packet has left fabric_in and no link has carried one for 600 cycles, two
    // acknowledge timeouts and a maximum packet, so the packets still missing were lost.
    arrivals = arrival_link.size();
    quiet_since = bench_cycle;
    while (!(fabric_in_queue.size() == 0 && in_packet == null && pool.size() == 0 &&
             bench_cycle - quiet_since >= 600) && bench_cycle - up_cycle < 20000) begin
      wait_cycles(16);
      if (arrival_link.size() != arrivals) begin
        arrivals = arrival_link.size();
        quiet_since = bench_cycle;
      end
    end
    drained_cycle = bench_cycle;
    if (fabric_in_queue.size() > 0 || in_packet != null || pool.size() > 0)
      bench_error($sformatf("link disable: transmit side not drained %0d cycles after the link came back",
                            drained_cycle - up_cycle));

    // lost packets and their flows
    lost = 0;
    foreach (model.records[id]) begin
      record = model.records[id];
      if (record.state == PKT_IN_FLIGHT && !record.direct && !arrival_link.exists(id)) begin
        lost++;
        flow_hit[record.flow] = 1;
        $display("lost on a link: packet %0d flow %0d seq %0d, taken at fabric_in at cycle %0d", id,
                 record.flow, record.seq_number, record.packet.accept_cycle);
      end
    end
    lost_flows = flow_hit.size();

    // receive bound
    // Each flow with a lost packet holds the release loop for at most one gap timeout (the forced
    // head is the one with the smallest distance), and two more timeouts cover a timer already
    // running at the drain and the last release. The receive drain sends what the partners still
    // hold, at most that many maximum packets of 72 link words at two words in three cycles.
    backlog = 0;
    for (int l = 0; l < 4; l++)
      if (partner_held_count[l] + to_partner[l].size() > backlog)
        backlog = partner_held_count[l] + to_partner[l].size();
    receive_drain = backlog * 72 * 3 / 2;
    deadline = drained_cycle + receive_drain + (lost_flows + 2) * gap_timeout;
    $display("link disable: %0d packets lost in %0d flows, drained at cycle %0d, receive drain %0d, wait until cycle %0d (%0d cycles after the link came back)",
             lost, lost_flows, drained_cycle, receive_drain, deadline, deadline - up_cycle);

    // Every packet that reached the receive side leaves fabric_out or is counted late
    gap_seen = 0;
    late_seen = 0;
    settled = 0;
    while (!settled && bench_cycle < deadline) begin
      wait_cycles(64);
      reg_read(REG_GAP_RELEASES, gap_count);
      reg_read(REG_LATE_DROPS, late_count);
      if (gap_count != gap_seen || late_count != late_seen)
        $display("cycle %0d: GAP_RELEASES %0d, LATE_DROPS %0d", bench_cycle, gap_count, late_count);
      gap_seen = gap_count;
      late_seen = late_count;
      settled = forwarded_in_flight() <= int'(late_count) && pool.size() == 0 &&
                partner_idle(0) && partner_idle(1) && partner_idle(2) && partner_idle(3);
    end
    if (settled)
      $display("link disable: receive side settled at cycle %0d, %0d cycles after the link came back",
               bench_cycle, bench_cycle - up_cycle);
    else
      bench_error($sformatf("link disable: %0d packets that reached the receive side still in flight at cycle %0d",
                            forwarded_in_flight() - int'(late_seen), deadline));

    // checks
    foreach (model.records[id]) begin
      record = model.records[id];
      if (record.state != PKT_IN_FLIGHT)
        continue;
      if (((record.seq_number - model.receive_next[record.flow]) & 511) >= 256)
        fate = "its flow passed it";
      else
        fate = "its flow waits";
      if (record.packet.order >= boundary)
        bench_error($sformatf("packet %0d (flow %0d seq %0d) offered after the link came back was not delivered, %s",
                              id, record.flow, record.seq_number, fate));
      else if (arrival_link.exists(id) && !(arrival_link[id] == 2 && arrival_cycle[id] <= disable_cycle + 16))
        bench_error($sformatf("good packet %0d (flow %0d seq %0d, off link %0d at cycle %0d) was not delivered, %s",
                              id, record.flow, record.seq_number, arrival_link[id], arrival_cycle[id],
                              fate));
    end
    dropped = forwarded_in_flight();
    reg_read(REG_TX_LOST, lost_count);
    reg_read(REG_LATE_DROPS, late_count);
    reg_read(REG_GAP_RELEASES, gap_count);
    lost = model.pending();
    $display("link disable: %0d packets lost, %0d of them reached the receive side, TX_LOST %0d, LATE_DROPS %0d, GAP_RELEASES %0d, skipped sequence numbers %0d",
             lost, dropped, lost_count, late_count, gap_count, model.skipped);
    if (lost > int'(lost_count))
      bench_error($sformatf("%0d packets lost but TX_LOST reads %0d", lost, lost_count));
    if (int'(gap_count) > model.skipped)
      bench_error($sformatf("GAP_RELEASES reads %0d but only %0d sequence numbers were skipped", gap_count,
                            model.skipped));
    if (int'(late_count) != dropped)
      bench_error($sformatf("LATE_DROPS reads %0d but %0d packets that reached the receive side were not delivered",
                            late_count, dropped));
    if (stat_rx_good[2] == good_before)
      bench_error("link 2 carried no packet after it was enabled again");
    model.resolve_lost();

    retry_over_disable();
    request_not_live();
  endtask

  // RUN 9: RECEIVE LATENCY, FOUR LINKS TOGETHER
  task automatic run_latency();
    int latency;
    int lengths[3];
    bring_up(16'h0200, 20'h04000, 16'h0000);
    route_mode = ROUTE_OFF;
    full_rate_partners();
    lengths = '{16, 64, 276};
    foreach (lengths[n])
      for (int r = 0; r < 4; r++) begin
        four_link_burst(3 + r, r, lengths[n], latency);
        if (latency < 0 || latency > 8)
          bench_error($sformatf("next-in-flow packet of four ending together took %0d cycles", latency));
        wait_partners_idle(500);
      end
  endtask

  // LINK PICK
  int pick_backlog[4];
  int pick_held[4];

  function automatic int predicted_link(input int hashed, input int bias);
    int best;
    int best_cost;
    int cost;
    best = -1;
    best_cost = 0;
    for (int l = 0; l < 4; l++)
      if (pick_held[l] < 31 && pick_backlog[l] <= 256 - 18) begin
        cost = pick_backlog[l] - ((l == hashed) ? bias : 0);
        if (best < 0 || cost < best_cost) begin
          best = l;
          best_cost = cost;
        end
      end
    return best;
  endfunction

  function automatic trk_packet hashed_packet(input int hashed, input int length);
    logic [1:0] prio;
    logic [7:0] destination;
    logic [7:0] source;
    do begin
      prio = 2'($urandom_range(3));
      destination = 8'($urandom_range(255));
      source = 8'($urandom_range(255));
    end while (hashed_link_of(prio, destination, source, model.salt) != 2'(hashed));
    return model.make_packet(prio, destination, source, length);
  endfunction

  // Every partner holds its acknowledgements, so each backlog grows by exactly the words of the
  // packets picked for it and the pick of every packet follows from the ones before.
  task automatic pick_sequence(input int hashed[$], input int lengths[$], input int bias, input string what);
    trk_packet packets[$];
    int        expected_link[$];
    longint    start;
    bit        all_seen;
    for (int l = 0; l < 4; l++) begin
      pick_backlog[l] = 0;
      pick_held[l] = 0;
      partner_ack_hold[l] = 1;
    end
    foreach (lengths[i]) begin
      packets.push_back(hashed_packet(hashed[i], lengths[i]));
      expected_link.push_back(predicted_link(hashed[i], bias));
      pick_backlog[expected_link[i]] += (lengths[i] + 15) / 16;
      pick_held[expected_link[i]]++;
      fabric_in_queue.push_back(packets[i]);
    end
    start = bench_cycle;
    do begin
      wait_cycles(8);
      all_seen = 1;
      foreach (packets[i])
        all_seen &= arrival_link.exists(packets[i].id);
    end while (!all_seen && bench_cycle - start < 3000);
    foreach (packets[i])
      if (!arrival_link.exists(packets[i].id))
        bench_error($sformatf("%s: packet %0d never left on a link", what, i));
      else if (arrival_link[packets[i].id] != expected_link[i])
        bench_error($sformatf("%s: packet %0d (hashed link %0d, %0d bytes) left on link %0d, expected link %0d",
                              what, i, hashed[i], lengths[i], arrival_link[packets[i].id], expected_link[i]));
    for (int l = 0; l < 4; l++)
      partner_ack_hold[l] = 0;
    wait_delivered(4000, what);
    wait_partners_idle(1000);
    wait_cycles(30);
  endtask

  // ACKNOWLEDGE TIMEOUT
  // At full rate a link-request leaves ACK_TIMEOUT + 1 cycles after the symbol it waited on, a
  // start-of-packet or the previous link-request: the wait counts from the cycle after that
  // symbol, and the link-request follows in the cycle after the wait.
  task automatic request_repeat(input int link, input logic [15:0] timeout);
    int expected;
    partner_ack_hold[link] = 1;
    partner_checks[link] = 0;
    reg_write(REG_ACK_TIMEOUT, 32'(timeout));
    reg_write(REG_LINK_ENABLE, 32'h0);
    request_sent[link].delete();
    reg_write(REG_LINK_ENABLE, 32'(1 << link));
    wait_cycles(60);
    expected = ((timeout < 2) ? 2 : int'(timeout)) + 1;
    if (request_sent[link].size() < 4)
      bench_error($sformatf("ACK_TIMEOUT %0d: %0d link-requests in 60 cycles without a link-response", timeout,
                            request_sent[link].size()));
    for (int i = 1; i < request_sent[link].size(); i++)
      if (request_sent[link][i] - request_sent[link][i - 1] != expected) begin
        bench_error($sformatf("ACK_TIMEOUT %0d: link-request %0d followed the one before after %0d cycles, expected %0d",
                              timeout, i, request_sent[link][i] - request_sent[link][i - 1], expected));
        break;
      end
    partner_ack_hold[link] = 0;
    wait_links_up(4'(1 << link), 2000);
    wait_partners_idle(1000);
    partner_checks[link] = 1;
  endtask

  // Sends packets of 8 bytes with their acknowledgements held until the first start-of-packet
  // plus offset, and returns whether a link-request followed.
  task automatic acknowledge_at(input int link, input int packets, input int offset, input int timeout,
                                output bit timed_out);
    longint start;
    sop_sent[link].delete();
    request_sent[link].delete();
    partner_ack_release[link] = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < packets; i++)
      void'(offer(0, 8));
    start = bench_cycle;
    while (sop_sent[link].size() == 0 && bench_cycle - start < 500)
      wait_cycles(1);
    if (sop_sent[link].size() == 0) begin
      bench_error($sformatf("acknowledge timeout: no packet left on link %0d", link));
      timed_out = 0;
      return;
    end
    partner_ack_release[link] = sop_sent[link][0] + offset;
    while (bench_cycle < sop_sent[link][0] + 2 * timeout + 40)
      wait_cycles(1);
    timed_out = request_sent[link].size() > 0;
    if (!timed_out && sop_sent[link].size() != packets)
      bench_error($sformatf("acknowledge timeout: %0d packets started, %0d offered", sop_sent[link].size(), packets));
    if (timed_out && request_sent[link][0] - sop_sent[link][0] != timeout + 1)
      bench_error($sformatf("ACK_TIMEOUT %0d: link-request %0d cycles after the start of the unacknowledged packet, expected %0d",
                            timeout, request_sent[link][0] - sop_sent[link][0], timeout + 1));
    partner_ack_release[link] = 0;
    wait_partners_idle(1000);
    wait_cycles(10);
  endtask

  // An acceptance in the last cycle before the timeout must not let the timer expire on the
  // packet behind it, so the sweep with two packets out must turn where the one with one does.
  task automatic acknowledge_sweep(input int link, input int timeout);
    bit timed_out;
    int turn[2];
    reg_write(REG_ACK_TIMEOUT, 32'(timeout));
    for (int packets = 1; packets <= 2; packets++) begin
      turn[packets - 1] = -1;
      for (int offset = timeout - 8; offset <= timeout + 2; offset++) begin
        acknowledge_at(link, packets, offset, timeout, timed_out);
        if (timed_out && turn[packets - 1] < 0)
          turn[packets - 1] = offset;
        else if (!timed_out && turn[packets - 1] >= 0)
          bench_error($sformatf("ACK_TIMEOUT %0d, %0d packets out: acceptance at offset %0d timed out, at %0d not",
                                timeout, packets, turn[packets - 1], offset));
      end
      $display("ACK_TIMEOUT %0d, %0d packets out: first acceptance offset that times out %0d", timeout, packets,
               turn[packets - 1]);
    end
    if (turn[0] < 0 || turn[0] == timeout - 8)
      bench_error($sformatf("ACK_TIMEOUT %0d: the sweep does not span the timeout (turn at %0d)", timeout, turn[0]));
    if (turn[1] != turn[0])
      bench_error($sformatf("ACK_TIMEOUT %0d: with two packets out the timeout starts at acceptance offset %0d, with one at %0d",
                            timeout, turn[1], turn[0]));
  endtask

  // RUN 10: REGISTERS
  task automatic run_registers();
    logic [11:0] rw_registers[5];
    logic [11:0] reserved[6];
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] expected;
    logic [3:0]  strobes;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          completed;
    int          previous;
    int          result;
    longint      start;
    int          pick_hashed[$];
    int          pick_lengths[$];

    // reset values
    for (int a = 0; a < 12'h100; a += 4) begin
      address = 12'(a);
      reg_read(address, value);
      case (register_kind(address))
        REG_FLOW_COUNT: if (value < 32 || value > 128) bench_error($sformatf("FLOWS reads %0d", value));
        REG_STATUS: if ((value & 32'h0F1F_1F1F) != 0)
          bench_error($sformatf("LINK_STATUS at %h reads %h after reset", address, value));
        default: if (value != register_reset(address))
          bench_error($sformatf("register %h reads %h after reset, expected %h", address, value,
                                register_reset(address)));
      endcase
    end
    reg_expect(12'h003, ID_VALUE, "low address bits ignored");
    reg_expect(12'hFFC, 0, "reserved");

    // read-write fields, masks and strobes
    rw_registers = '{REG_LINK_ENABLE, REG_HASH_SALT, REG_ACK_TIMEOUT, REG_GAP_TIMEOUT, REG_LINK_BIAS};
    foreach (rw_registers[i]) begin
      address = rw_registers[i];
      expected = register_reset(address);
      for (int t = 0; t < 6; t++) begin
        written = (t == 0) ? 32'hFFFF_FFFF : (t == 1) ? 32'h0 : $urandom();
        strobes = (t < 2) ? 4'hF : 4'($urandom_range(15));
        reg_write(address, written, strobes, t % 3);
        expected = apply_strobes(expected, written, strobes, register_mask(address));
        reg_expect(address, expected, "read-write field");
      end
      reg_write(address, register_reset(address));
    end

    // read-only and reserved addresses ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "read-only");
    reg_read(REG_FLOWS, value);
    reg_write(REG_FLOWS, 32'hFF);
    reg_expect(REG_FLOWS, value, "read-only");
    reserved = '{12'h020, 12'h03C, 12'h050, 12'h0E0, 12'h100, 12'hFFC};
    foreach (reserved[i]) begin
      reg_write(reserved[i], 32'hFFFF_FFFF);
      reg_expect(reserved[i], 0, "reserved");
    end

    // write and read in one cycle: the write goes first
    for (int t = 0; t < 4; t++) begin
      written = 32'($urandom_range(16'hFFFF));
      axi_access(1, REG_HASH_SALT, written, 4'hF, 0, 1, REG_HASH_SALT, write_response, read_response, value,
                 completed);
      if (!completed || value != written || write_response != 0 || read_response != 0)
        bench_error($sformatf("write and read together: read %h, written %h", value, written));
    end
    reg_write(REG_HASH_SALT, 0);

    // counter clear without strobes
    bring_up(16'hFFFF, 20'h04000, 16'h0000);
    make_keys(4);
    route_mode = ROUTE_SAME_LINK;
    offer_random(5, 8, 64, 0);
    wait_delivered(3000, "counter traffic");
    reg_expect(REG_FABRIC_OUT_PACKETS, 5, "fabric_out packet count");
    reg_write(REG_FABRIC_OUT_PACKETS, 32'h1234, 4'h0);
    reg_expect(REG_FABRIC_OUT_PACKETS, 0, "counter clear with no strobes");

    // link pick against known backlogs
    wait_partners_idle(1000);
    wait_cycles(30);
    for (int h = 0; h < 4; h++)
      for (int r = 0; r < 2; r++) begin
        pick_hashed = '{h};
        pick_lengths = '{8 + 4 * r};
        pick_sequence(pick_hashed, pick_lengths, 16, "link pick on idle links");
      end
    // the third packet ties links 0 and 3, the fourth finds link 3 alone cheapest
    pick_hashed = '{1, 2, 1, 1, 3, 0};
    pick_lengths = '{276, 276, 64, 64, 128, 276};
    for (int i = 0; i < 10; i++) begin
      pick_hashed.push_back($urandom_range(3));
      pick_lengths.push_back(random_length(8, 276));
    end
    pick_sequence(pick_hashed, pick_lengths, 16, "link pick with bias 16");
    reg_write(REG_LINK_BIAS, 32'h0);
    pick_hashed.delete();
    pick_lengths.delete();
    for (int i = 0; i < 14; i++) begin
      pick_hashed.push_back($urandom_range(3));
      pick_lengths.push_back(random_length(8, 276));
    end
    pick_sequence(pick_hashed, pick_lengths, 0, "link pick with no bias");
    reg_write(REG_LINK_BIAS, 32'h60);
    pick_sequence(pick_hashed, pick_lengths, 'h60, "link pick with bias 96");
    reg_write(REG_LINK_BIAS, 32'h10);

    // counter clear against a stream of counted events, one each cycle
    wait_partners_idle(1000);
    route_mode = ROUTE_SINK;
    for (int l = 0; l < 4; l++)
      partner_checks[l] = (l == 1);
    reg_write(REG_LINK_ENABLE, 32'h2);
    full_rate_partners();
    previous = -1;
    for (int offset = -12; offset <= 12; offset++) begin
      partner_ack_release[1] = 64'h7FFF_FFFF_FFFF_FFFF;
      start = stat_rx_good[1];
      for (int i = 0; i < 8; i++)
        void'(offer(0, 8));
      while (stat_rx_good[1] < start + 8)
        wait_cycles(1);
      wait_cycles(4);
      @(posedge axi_clk);
      partner_ack_release[1] = bench_cycle + offset;
      reg_write(REG_TX_PACKETS + 12'h10, 32'h0);
      wait_cycles(30);
      reg_read(REG_TX_PACKETS + 12'h10, value);
      result = int'(value);
      if (result < 0 || result > 8 || (previous >= 0 && (result < previous || result > previous + 1)))
        bench_error($sformatf("counter clear meeting events: offset %0d reads %0d after %0d", offset, result,
                              previous));
      previous = result;
    end
    if (previous != 8)
      bench_error($sformatf("counter clear before every event reads %0d", previous));
    partner_ack_release[1] = 0;
    wait_partners_idle(1000);

    // acknowledge timeout at small settings, then an acceptance swept across it
    for (int timeout = 0; timeout <= 4; timeout++)
      request_repeat(1, 16'(timeout));
    acknowledge_sweep(1, 16);
    reg_write(REG_ACK_TIMEOUT, 32'hFFFF);
    model.write_off_pending();
    partner_ack_release[1] = 0;
  endtask

  // EARLY ACCEPTANCE
  // Link 1's partner accepts every packet at its first word while fabric_in pauses behind that
  // word, so the link releases the packet before its end has reached the packet table. That
  // release reads the row left by the slot's previous packet, so a first pass of 32 packets of
  // the same length fills every row before the early pass. A link pick from idle links then
  // shows whether link 1's backlog came back to zero.
  task automatic early_accept_pick();
    trk_packet packets[$];
    int        hashed[$];
    int        lengths[$];
    int        early;

    wait_partners_idle(1000);
    wait_cycles(30);
    fabric_in_pause_pct = 0;
    full_rate_partners();
    reg_write(REG_LINK_BIAS, 32'hFF);
    early = stat_rx_early_accepts[1];
    for (int pass = 0; pass < 2; pass++) begin
      partner_early_accept[1] = (pass == 1);
      for (int i = 0; i < 32; i++) begin
        packets.push_back(hashed_packet(1, 276));
        packets[$].pause_after_word = 1;
        packets[$].pause_cycles = 60;
        fabric_in_queue.push_back(packets[$]);
      end
      wait_delivered(8000, "packets to link 1");
      wait_partners_idle(1000);
    end
    partner_early_accept[1] = 0;
    foreach (packets[i])
      if (!arrival_link.exists(packets[i].id) || arrival_link[packets[i].id] != 1)
        bench_error($sformatf("early acceptance: packet %0d did not leave on link 1", i));
    if (stat_rx_early_accepts[1] - early != 32)
      bench_error($sformatf("early acceptance: %0d packets accepted early, expected 32",
                            stat_rx_early_accepts[1] - early));

    reg_write(REG_LINK_BIAS, 32'h10);
    wait_cycles(30);
    hashed = '{1, 1};
    lengths = '{64, 64};
    pick_sequence(hashed, lengths, 16, "link pick after early acceptance");
  endtask

  // RUN 11: FABRIC PAUSE INSIDE A PACKET
  task automatic run_fabric_pause();
    trk_packet packet;
    int        words;
    bring_up(16'h0200, 20'h04000, 16'h0000);
    make_keys(16);
    route_mode = ROUTE_SAME_LINK;
    for (int i = 0; i < 16; i++) begin
      packet = offer(i, (i % 4 == 0) ? 276 : random_length(20, 276));
      words = (packet.length() + 15) / 16;
      packet.pause_after_word = (i % 3 == 0) ? 1 : (i % 3 == 1) ? words - 1 : $urandom_range(1, words - 1);
      packet.pause_cycles = $urandom_range(3, 40);
      if (i % 2 == 0) begin
        wait_delivered(3000, "paused packet");
        wait_partners_idle(500);
      end
    end
    fabric_in_pause_pct = 30;
    offer_random(40, 20, 276, 0);
    wait_delivered(15000, "packets with pauses");

    early_accept_pick();
  endtask

  // RUN 12: GAP TIMER HELD WHILE FABRIC_OUT STALLS
  // Y of flow 2 is released at once and stalls in the egress. X1..X20 of flow 1 wait on link 0
  // for X0, which link 1 offers only at t0+3000, more than one gap timeout after X1 arrived, so a
  // gap timer that ran in the stall would force X1 and drop X0 as late.
  task automatic run_stall_gap();
    trk_packet   expected[$];
    longint      t0;
    longint      first_valid;
    longint      admitted;

    bring_up(16'h0100, 20'd2000, 16'h0000, 4'b0011);
    route_mode = ROUTE_OFF;
    reg_write(REG_GAP_RELEASES, 0);
    reg_write(REG_LATE_DROPS, 0);
    fabric_out_mode = 1;
    wait_cycles(1);
    t0 = bench_cycle;
    expected.push_back(direct(1, 2, 0, 276, t0));
    expected.push_back(direct(1, 1, 0, 276, t0 + 3000));
    for (int s = 1; s <= 20; s++)
      expected.push_back(direct(0, 1, s, 276, t0 + 150));

    first_valid = -1;
    admitted = -1;
    while (bench_cycle < t0 + 5900) begin
      wait_cycles(1);
      if (first_valid < 0 && fabric_out_valid === 1'b1)
        first_valid = bench_cycle;
      if (admitted < 0 && stat_tx_released[1] >= 2)
        admitted = bench_cycle;
    end
    $display("stall gap: t0 %0d, fabric_out_valid from t0+%0d, link 0 took %0d packets with %0d retries",
             t0, first_valid < 0 ? -1 : first_valid - t0, stat_tx_released[0], stat_tx_retry_seen[0]);
    if (admitted < 0)
      $display("stall gap: X0 retried %0d times on link 1, not taken in the stall", stat_tx_retry_seen[1]);
    else
      $display("stall gap: X0 retried %0d times on link 1, taken at t0+%0d", stat_tx_retry_seen[1], admitted - t0);
    reg_expect(REG_GAP_RELEASES, 0, "stall gap, during the stall");
    reg_expect(REG_LATE_DROPS, 0, "stall gap, during the stall");
    while (bench_cycle < t0 + 6000)
      wait_cycles(1);
    fabric_out_mode = 0;
    wait_delivered(8000, "stall gap");
    expect_out_order(expected, 0, "stall gap");
    reg_expect(REG_GAP_RELEASES, 0, "stall gap");
    reg_expect(REG_LATE_DROPS, 0, "stall gap");
  endtask

  // MAIN
  initial begin
    logic [31:0] seed_value;
    bench_cycle = 0;
    error_count = 0;
    known_miss_count = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    partner_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fabric_in_valid = 1'b0;
    fabric_in_sop = 1'b0;
    fabric_in_eop = 1'b0;
    fabric_in_empty = '0;
    fabric_in_data = '0;
    fabric_out_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    in_packet = null;
    in_word = 0;
    in_idle = 0;
    in_pause_used = 0;
    fabric_in_pause_pct = 0;
    fabric_in_abort = 0;
    in_accepted_words = 0;
    in_accepted_packets = 0;
    fabric_out_mode = 0;
    out_in_packet = 0;
    out_words = 0;
    out_first_cycle = -1;
    out_last_cycle = -1;
    rx_latency_max = 0;
    tx_latency_max = 0;
    route_mode = ROUTE_OFF;
    route_skip_cycles = 0;
    route_discard = 0;
    next_release = 0;
    pool_wait_since = -1;
    measure_links = 0;
    measure_in = 0;
    in_first_cycle = -1;
    in_last_cycle = -1;
    in_window_words = 0;
    core_reset_age = 0;
    axi_reset_age = 0;
    axi_quiet_check = 0;
    side_done = 1;
    side_completed = 0;
    side_taken_cycle = -1;
    axi_write_cycle = 0;
    axi_read_cycle = 0;
    axi_write_busy = 0;
    axi_read_busy = 0;
    aw_pending = 0;
    w_pending = 0;
    ar_pending = 0;
    far_defaults();
    for (int l = 0; l < 4; l++) begin
      partner_defaults(l);
      clear_partner_stats(l);
      to_partner[l].delete();
      from_partner[l].delete();
      dut_accepts_sent[l] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_value = $urandom(seed);
    model = new();
    case (test_name)
      "workload", "random", "link_errors", "axi_reset", "link_disable": watchdog_cycles = 60000;
      "core_reset": watchdog_cycles = 150000;
      default: watchdog_cycles = 40000;
    endcase
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    reset_all();
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "link_errors":  run_link_errors();
      "direct_rx":    run_direct_rx();
      "fill":         run_fill();
      "core_reset":   run_core_reset();
      "axi_reset":    run_axi_reset();
      "link_disable": run_link_disable();
      "latency":      run_latency();
      "registers":    run_registers();
      "fabric_pause": run_fabric_pause();
      "stall_gap":    run_stall_gap();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (model.pending() > 0)
      bench_error($sformatf("%0d packets still in flight at the end", model.pending()));
    $display("run %s: %0d packets out of fabric_out, %0d cycles, %0d known misses", test_name,
             model.out_packets, bench_cycle, known_miss_count);
    finish_run();
  end

endmodule
