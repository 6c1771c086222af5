// Register reset values and quiet outputs of srio_trunk after a reset from its power-up state.
`timescale 1ns/1ps
module power_up_reset_tb;

  localparam int FLOWS         = 32;
  localparam int RESET_CYCLES  = 160;   // the core reset must last 128 cycles or more
  localparam int QUIET_FROM    = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam int WATCHDOG      = 20000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int   cycle = 0;

  always #4.237 clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic [3:0]  link_tx_valid;
  logic        fabric_out_valid;

  logic        arvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic        arready, rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;

  srio_trunk #(.FLOWS(FLOWS)) dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(),
    .link0_rx_valid(1'b0), .link0_rx_data(32'h0), .link0_rx_k(4'h0),
    .link0_tx_valid(link_tx_valid[0]), .link0_tx_ready(1'b1), .link0_tx_data(), .link0_tx_k(),
    .link1_rx_valid(1'b0), .link1_rx_data(32'h0), .link1_rx_k(4'h0),
    .link1_tx_valid(link_tx_valid[1]), .link1_tx_ready(1'b1), .link1_tx_data(), .link1_tx_k(),
    .link2_rx_valid(1'b0), .link2_rx_data(32'h0), .link2_rx_k(4'h0),
    .link2_tx_valid(link_tx_valid[2]), .link2_tx_ready(1'b1), .link2_tx_data(), .link2_tx_k(),
    .link3_rx_valid(1'b0), .link3_rx_data(32'h0), .link3_rx_k(4'h0),
    .link3_tx_valid(link_tx_valid[3]), .link3_tx_ready(1'b1), .link3_tx_data(), .link3_tx_k(),
    .fabric_in_valid(1'b0), .fabric_in_ready(), .fabric_in_sop(1'b0), .fabric_in_eop(1'b0),
    .fabric_in_empty(4'h0), .fabric_in_data(128'h0),
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(1'b1), .fabric_out_sop(), .fabric_out_eop(),
    .fabric_out_empty(), .fabric_out_data(),
    .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_awaddr(12'h0), .s_axi_awprot(3'h0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0),
    .s_axi_bvalid(), .s_axi_bready(1'b1), .s_axi_bresp(),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_arprot(3'h0),
    .s_axi_rvalid(rvalid), .s_axi_rready(1'b1), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

  int mismatches = 0;
  int busy_cycles = 0;

  // QUIET OUTPUTS
  // From a few cycles into the reset, when the synchronizer chain has flushed its power-up state,
  // to the end of the run.
  always @(negedge clk) begin
    if (cycle >= QUIET_FROM && (link_tx_valid != 4'h0 || fabric_out_valid)) begin
      busy_cycles++;
      if (busy_cycles <= 3)
        $error("cycle %0d: link_tx_valid %b, fabric_out_valid %b", cycle, link_tx_valid, fabric_out_valid);
    end
  end

  // REGISTER READ
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr  <= address;
    do @(posedge axi_clk); while (!arready);
    arvalid <= 1'b0;
    while (!rvalid) @(posedge axi_clk);
    data = rdata;
    if (rresp != 2'b00) begin
      mismatches++;
      $error("read of 0x%03h answered with response %b", address, rresp);
    end
  endtask

  task automatic expect_reg(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      mismatches++;
      $error("%s (0x%03h) reads 0x%08h, reset value 0x%08h", name, address, value, expected);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    expect_reg("ID", 12'h000, 32'h5254_0101);
    expect_reg("LINK_ENABLE", 12'h004, 32'h0);
    expect_reg("HASH_SALT", 12'h008, 32'h0);
    expect_reg("ACK_TIMEOUT", 12'h00C, 32'h800);
    expect_reg("GAP_TIMEOUT", 12'h010, 32'h4000);
    expect_reg("LINK_BIAS", 12'h014, 32'h10);
    expect_reg("FLOWS", 12'h018, FLOWS);
    expect_reg("RESTART_STATUS", 12'h01C, 32'h3);

    for (int link = 0; link < 4; link++) begin
      expect_reg($sformatf("LINK_STATUS %0d", link), 12'h040 + 12'(4 * link), 32'h0);
      expect_reg($sformatf("TX_PACKETS %0d", link), 12'h080 + 12'(16 * link), 32'h0);
      expect_reg($sformatf("RX_PACKETS %0d", link), 12'h084 + 12'(16 * link), 32'h0);
      expect_reg($sformatf("RX_ERRORS %0d", link), 12'h088 + 12'(16 * link), 32'h0);
      expect_reg($sformatf("RETRIES %0d", link), 12'h08C + 12'(16 * link), 32'h0);
    end

    expect_reg("GAP_RELEASES", 12'h0C0, 32'h0);
    expect_reg("LATE_DROPS", 12'h0C4, 32'h0);
    expect_reg("TX_LOST", 12'h0C8, 32'h0);
    expect_reg("FABRIC_OUT_PACKETS", 12'h0CC, 32'h0);
    expect_reg("RESTARTS", 12'h0D0, 32'h0);
    expect_reg("RESTART_DISCARDS", 12'h0D4, 32'h0);
    expect_reg("RESTART_FLUSHES", 12'h0D8, 32'h0);
    expect_reg("RESTART_TIMEOUTS", 12'h0DC, 32'h0);

    repeat (8) @(posedge clk);
    if (mismatches == 0 && busy_cycles == 0)
      $display("POWER_UP_RESET PASS: 36 registers at their reset values, links and fabric_out quiet");
    else
      $display("POWER_UP_RESET FAIL: %0d register mismatches, %0d cycles with a link or fabric_out valid",
               mismatches, busy_cycles);
    $finish;
  end

  // A read that is never answered ends the run.
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $error("no answer after %0d cycles", WATCHDOG);
    $display("POWER_UP_RESET FAIL: watchdog");
    $finish;
  end

endmodule
