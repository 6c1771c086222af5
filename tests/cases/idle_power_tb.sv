// Activity of srio_trunk with all four links up and no traffic, dumped for idle power.
`timescale 1ns/1ps
module idle_power_tb;
  // The bench packages and trunk-restart rules are those of release 1.2.
  import trk_bench_pkg::*;

  localparam real PERIOD_NS = 8.474;

  // RUN SETTINGS
  int    idle_cycles = 3000;
  string vcd_file = "idle_power.vcd";

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic partner_rst_n = 1'b0;

  initial forever begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  always @(posedge clk)
    bench_cycle <= bench_cycle + 1;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // BENCH SIDE
  logic        rx_valid [4];
  logic [31:0] rx_data  [4];
  logic [3:0]  rx_k     [4];
  logic        tx_ready [4];
  logic        tx_valid [4];
  logic [31:0] tx_data  [4];
  logic [3:0]  tx_k     [4];

  logic        awvalid = 1'b0;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic        bready = 1'b0;
  logic        arvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic        rready = 1'b0;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        fabric_out_valid;

  // PIN SIDE
  logic        pin_rst_n;
  logic        pin_axi_rst_n;
  logic        pin_rx_valid [4];
  logic [31:0] pin_rx_data  [4];
  logic [3:0]  pin_rx_k     [4];
  logic        pin_tx_ready [4];
  logic        pin_tx_valid [4];
  logic [31:0] pin_tx_data  [4];
  logic [3:0]  pin_tx_k     [4];
  logic        pin_awvalid;
  logic [11:0] pin_awaddr;
  logic        pin_wvalid;
  logic [31:0] pin_wdata;
  logic        pin_bready;
  logic        pin_arvalid;
  logic [11:0] pin_araddr;
  logic        pin_rready;
  logic        pin_awready;
  logic        pin_wready;
  logic        pin_bvalid;
  logic [1:0]  pin_bresp;
  logic        pin_arready;
  logic        pin_rvalid;
  logic [31:0] pin_rdata;
  logic [1:0]  pin_rresp;
  logic        pin_fabric_out_valid;

  // Inputs change and outputs are sampled at the falling edge, so that neither side races the
  // other at the rising edge.
  always @(negedge clk) begin
    pin_rst_n = rst_n;
    pin_axi_rst_n = axi_rst_n;
    for (int l = 0; l < 4; l++) begin
      pin_rx_valid[l] = rx_valid[l];
      pin_rx_data[l] = rx_data[l];
      pin_rx_k[l] = rx_k[l];
      pin_tx_ready[l] = tx_ready[l];
      tx_valid[l] = pin_tx_valid[l];
      tx_data[l] = pin_tx_data[l];
      tx_k[l] = pin_tx_k[l];
    end
    pin_awvalid = awvalid;
    pin_awaddr = awaddr;
    pin_wvalid = wvalid;
    pin_wdata = wdata;
    pin_bready = bready;
    pin_arvalid = arvalid;
    pin_araddr = araddr;
    pin_rready = rready;
    awready = pin_awready;
    wready = pin_wready;
    bvalid = pin_bvalid;
    bresp = pin_bresp;
    arready = pin_arready;
    rvalid = pin_rvalid;
    rdata = pin_rdata;
    rresp = pin_rresp;
    fabric_out_valid = pin_fabric_out_valid;
  end

  // DESIGN
  srio_trunk dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (pin_rst_n),
    .axi_rst_n        (pin_axi_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0),
    .scan_out         (),
    .link0_rx_valid   (pin_rx_valid[0]),
    .link0_rx_data    (pin_rx_data[0]),
    .link0_rx_k       (pin_rx_k[0]),
    .link0_tx_valid   (pin_tx_valid[0]),
    .link0_tx_ready   (pin_tx_ready[0]),
    .link0_tx_data    (pin_tx_data[0]),
    .link0_tx_k       (pin_tx_k[0]),
    .link1_rx_valid   (pin_rx_valid[1]),
    .link1_rx_data    (pin_rx_data[1]),
    .link1_rx_k       (pin_rx_k[1]),
    .link1_tx_valid   (pin_tx_valid[1]),
    .link1_tx_ready   (pin_tx_ready[1]),
    .link1_tx_data    (pin_tx_data[1]),
    .link1_tx_k       (pin_tx_k[1]),
    .link2_rx_valid   (pin_rx_valid[2]),
    .link2_rx_data    (pin_rx_data[2]),
    .link2_rx_k       (pin_rx_k[2]),
    .link2_tx_valid   (pin_tx_valid[2]),
    .link2_tx_ready   (pin_tx_ready[2]),
    .link2_tx_data    (pin_tx_data[2]),
    .link2_tx_k       (pin_tx_k[2]),
    .link3_rx_valid   (pin_rx_valid[3]),
    .link3_rx_data    (pin_rx_data[3]),
    .link3_rx_k       (pin_rx_k[3]),
    .link3_tx_valid   (pin_tx_valid[3]),
    .link3_tx_ready   (pin_tx_ready[3]),
    .link3_tx_data    (pin_tx_data[3]),
    .link3_tx_k       (pin_tx_k[3]),
    .fabric_in_valid  (1'b0),
    .fabric_in_ready  (),
    .fabric_in_sop    (1'b0),
    .fabric_in_eop    (1'b0),
    .fabric_in_empty  (4'h0),
    .fabric_in_data   (128'h0),
    .fabric_out_valid (pin_fabric_out_valid),
    .fabric_out_ready (1'b1),
    .fabric_out_sop   (),
    .fabric_out_eop   (),
    .fabric_out_empty (),
    .fabric_out_data  (),
    .s_axi_awvalid    (pin_awvalid),
    .s_axi_awready    (pin_awready),
    .s_axi_awaddr     (pin_awaddr),
    .s_axi_awprot     (3'h0),
    .s_axi_wvalid     (pin_wvalid),
    .s_axi_wready     (pin_wready),
    .s_axi_wdata      (pin_wdata),
    .s_axi_wstrb      (4'hF),
    .s_axi_bvalid     (pin_bvalid),
    .s_axi_bready     (pin_bready),
    .s_axi_bresp      (pin_bresp),
    .s_axi_arvalid    (pin_arvalid),
    .s_axi_arready    (pin_arready),
    .s_axi_araddr     (pin_araddr),
    .s_axi_arprot     (3'h0),
    .s_axi_rvalid     (pin_rvalid),
    .s_axi_rready     (pin_rready),
    .s_axi_rdata      (pin_rdata),
    .s_axi_rresp      (pin_rresp)
  );

  // LINK PARTNERS
  for (genvar l = 0; l < 4; l++) begin : g_partner
    trk_link_partner #(.LINK(l)) u_partner (
      .clk           (clk),
      .partner_rst_n (partner_rst_n),
      .peer_tx_valid (tx_valid[l]),
      .peer_tx_data  (tx_data[l]),
      .peer_tx_k     (tx_k[l]),
      .peer_tx_ready (tx_ready[l]),
      .peer_rx_valid (rx_valid[l]),
      .peer_rx_data  (rx_data[l]),
      .peer_rx_k     (rx_k[l])
    );
  end

  // VERDICT
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  // FAR END RESTART
  // The design starts a trunk restart once its links are enabled, and the far end answers it as
  // responder under the rules of release 1.2, which end the restart at the design's finish.
  always @(posedge clk)
    if (far_restarting && !far_in_reset) begin
      for (int l = 0; l < 4; l++)
        if (far_link_awaited(l) && partner_link_up[l] && far_timer == 0)
          far_timer = 1;
      if (far_timer > 0)
        far_timer++;
      if (far_finish_received) begin
        far_end_restart(0);
      end else if (far_timer >= 2 * far_restart_timeout) begin
        fail("far end restart timed out");
        far_end_restart(1);
      end
    end

  // TRAFFIC MONITOR
  int delivered = 0;
  int fabric_out_words = 0;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++)
      while (from_partner[l].size() > 0) begin
        void'(from_partner[l].pop_front());
        delivered++;
      end
    if (pin_rst_n && fabric_out_valid === 1'b1)
      fabric_out_words++;
  end

  // AXI4-LITE MASTER
  // The channel signals change at once, because the pins take them only at the next falling edge.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge axi_clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    bready = 1'b1;
    while (awvalid || wvalid || bready) begin
      @(posedge axi_clk);
      if (++cycles > 3000) begin
        fail($sformatf("AXI write to %h timed out", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (awvalid && awready === 1'b1)
        awvalid = 1'b0;
      if (wvalid && wready === 1'b1)
        wvalid = 1'b0;
      if (bready && bvalid === 1'b1) begin
        if (bresp !== 2'b00)
          fail($sformatf("write to %h answered %b", address, bresp));
        bready = 1'b0;
      end
    end
    if (address == REG_LINK_ENABLE)
      for (int l = 0; l < 4; l++)
        dut_link_enable[l] = data[l];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    data = 'x;
    @(posedge axi_clk);
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    while (arvalid || rready) begin
      @(posedge axi_clk);
      if (++cycles > 3000) begin
        fail($sformatf("AXI read of %h timed out", address));
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (arvalid && arready === 1'b1)
        arvalid = 1'b0;
      if (rready && rvalid === 1'b1) begin
        if (rresp !== 2'b00)
          fail($sformatf("read of %h answered %b", address, rresp));
        data = rdata;
        rready = 1'b0;
      end
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // BRING-UP
  // The settings of the workload run, then the same checks as after any reset: links up, the
  // restart that follows reset ended without a timeout.
  task automatic bring_up();
    logic [31:0] value;
    logic [3:0]  up;
    longint      start;

    reg_expect(REG_ID, id_value(), "identification");
    reg_read(REG_FLOWS, value);
    if (value[7:0] < 32 || value[7:0] > 128)
      fail($sformatf("FLOWS reads %0d", value[7:0]));
    reg_write(REG_ACK_TIMEOUT, 32'h0200);
    reg_write(REG_GAP_TIMEOUT, 32'h04000);
    reg_write(REG_HASH_SALT, 32'h5A3C);
    reg_write(REG_LINK_ENABLE, 32'hF);

    start = bench_cycle;
    up = '0;
    while (up != 4'hF && bench_cycle - start < 4000)
      for (int l = 0; l < 4; l++)
        if (!up[l]) begin
          reg_read(REG_LINK_STATUS + 12'(4 * l), value);
          up[l] = value[24] === 1'b1;
        end
    if (up != 4'hF)
      fail($sformatf("links %b not up after 4000 cycles", ~up));
    else
      $display("links up at cycle %0d", bench_cycle);

    start = bench_cycle;
    reg_read(REG_RESTART_STATUS, value);
    while (value[0] !== 1'b0 && bench_cycle - start < 4000)
      reg_read(REG_RESTART_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b0 || value[7:4] !== 4'h0)
      fail($sformatf("RESTART_STATUS reads %h after the restart that follows reset", value));
    else
      $display("restart after reset ended by cycle %0d", bench_cycle);
    reg_expect(REG_RESTARTS, 1, "restart after reset");
    reg_expect(REG_RESTART_TIMEOUTS, 0, "restart after reset");
    for (int l = 0; l < 4; l++)
      partner_checks[l] = 1;

    start = bench_cycle;
    while (!(partner_idle(0) && partner_idle(1) && partner_idle(2) && partner_idle(3)) &&
           bench_cycle - start < 2000)
      wait_cycles(4);
    for (int l = 0; l < 4; l++)
      if (!partner_idle(l) || !partner_link_up[l])
        fail($sformatf("link %0d partner not idle and up after bring-up", l));
  endtask

  // MAIN
  initial begin
    int          requests[4];
    int          sent[4];
    int          received[4];
    longint      start;
    realtime     start_time;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    bench_cycle = 0;
    error_count = 0;
    finish_rules = 1;
    far_defaults();
    for (int l = 0; l < 4; l++) begin
      partner_defaults(l);
      clear_partner_stats(l);
      to_partner[l].delete();
      from_partner[l].delete();
    end

    wait_cycles(20);
    partner_rst_n <= 1'b1;
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_cycles(20);
    bring_up();
    wait_cycles(64);

    // IDLE WINDOW
    for (int l = 0; l < 4; l++) begin
      requests[l] = stat_rx_link_requests[l] + stat_tx_link_requests[l];
      sent[l] = stat_tx_sent[l];
      received[l] = stat_rx_good[l];
    end
    delivered = 0;
    fabric_out_words = 0;
    start = bench_cycle;
    start_time = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    wait_cycles(idle_cycles);
    $dumpflush;
    $display("idle window: %0d core cycles, %0.3f ns, from %0.3f ns to %0.3f ns", bench_cycle - start,
             $realtime - start_time, start_time, $realtime);

    // CHECKS
    for (int l = 0; l < 4; l++) begin
      if (stat_rx_link_requests[l] + stat_tx_link_requests[l] != requests[l])
        fail($sformatf("link %0d restarted in the idle window", l));
      if (stat_tx_sent[l] != sent[l] || stat_rx_good[l] != received[l])
        fail($sformatf("link %0d carried a packet in the idle window", l));
      if (!partner_link_up[l])
        fail($sformatf("link %0d partner not up at the end of the idle window", l));
    end
    if (delivered != 0 || fabric_out_words != 0)
      fail($sformatf("traffic in the idle window: %0d link packets, %0d fabric_out words", delivered,
                     fabric_out_words));
    if (error_count != 0)
      fail($sformatf("%0d link partner errors", error_count));
    if (failures == 0)
      $display("IDLE BENCH PASS: links up, no traffic in %0d cycles", idle_cycles);
    $finish;
  end

endmodule
