// Directed test of a data word that link 2 receives after a stomp has ended its packet.
`timescale 1ns/1ps
module link_stray_word_tb;

  import trk_link_pkg::*;

  localparam logic [11:0] REG_LINK_ENABLE = 12'h004;
  localparam logic [11:0] REG_RX_ERRORS_2 = 12'h0A8;
  localparam int          WATCHDOG        = 5000;

  // CLOCKS AND RESETS
  real    period_ns = 8.474;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axi_rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic [3:0]         link_rx_valid = '0;
  logic [3:0][31:0]   link_rx_data = '0;
  logic [3:0][3:0]    link_rx_k = '0;
  logic [3:0]         link_tx_valid;
  logic [3:0][31:0]   link_tx_data;
  logic [3:0][3:0]    link_tx_k;
  logic               fabric_in_ready;
  logic               fabric_out_valid;
  logic               fabric_out_sop;
  logic               fabric_out_eop;
  logic [15:0]        scan_out;

  logic               awvalid = 1'b0, wvalid = 1'b0, bready = 1'b0, arvalid = 1'b0, rready = 1'b0;
  logic [11:0]        awaddr = '0, araddr = '0;
  logic [31:0]        wdata = '0;
  logic               awready, wready, bvalid, arready, rvalid;
  logic [1:0]         bresp, rresp;
  logic [31:0]        rdata;

  srio_trunk dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .link0_rx_valid(link_rx_valid[0]), .link0_rx_data(link_rx_data[0]), .link0_rx_k(link_rx_k[0]),
    .link0_tx_valid(link_tx_valid[0]), .link0_tx_ready(1'b1), .link0_tx_data(link_tx_data[0]), .link0_tx_k(link_tx_k[0]),
    .link1_rx_valid(link_rx_valid[1]), .link1_rx_data(link_rx_data[1]), .link1_rx_k(link_rx_k[1]),
    .link1_tx_valid(link_tx_valid[1]), .link1_tx_ready(1'b1), .link1_tx_data(link_tx_data[1]), .link1_tx_k(link_tx_k[1]),
    .link2_rx_valid(link_rx_valid[2]), .link2_rx_data(link_rx_data[2]), .link2_rx_k(link_rx_k[2]),
    .link2_tx_valid(link_tx_valid[2]), .link2_tx_ready(1'b1), .link2_tx_data(link_tx_data[2]), .link2_tx_k(link_tx_k[2]),
    .link3_rx_valid(link_rx_valid[3]), .link3_rx_data(link_rx_data[3]), .link3_rx_k(link_rx_k[3]),
    .link3_tx_valid(link_tx_valid[3]), .link3_tx_ready(1'b1), .link3_tx_data(link_tx_data[3]), .link3_tx_k(link_tx_k[3]),
    .fabric_in_valid(1'b0), .fabric_in_ready(fabric_in_ready), .fabric_in_sop(1'b0), .fabric_in_eop(1'b0),
    .fabric_in_empty(4'h0), .fabric_in_data(128'h0),
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(1'b1), .fabric_out_sop(fabric_out_sop),
    .fabric_out_eop(fabric_out_eop), .fabric_out_empty(), .fabric_out_data(),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr), .s_axi_awprot(3'h0),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(4'hF),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr), .s_axi_arprot(3'h0),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    awvalid <= 1'b1;
    awaddr  <= address;
    wvalid  <= 1'b1;
    wdata   <= data;
    bready  <= 1'b1;
    do @(posedge axi_clk); while (!(awready && wready));
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    while (!bvalid) @(posedge axi_clk);
    @(posedge axi_clk);
    bready <= 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr  <= address;
    rready  <= 1'b1;
    do @(posedge axi_clk); while (!arready);
    arvalid <= 1'b0;
    while (!rvalid) @(posedge axi_clk);
    data = rdata;
    @(posedge axi_clk);
    rready <= 1'b0;
  endtask

  // LINK 2 WORDS
  // Driven at the falling edge, because Verilator's flattened model races inputs changed at the
  // rising edge against the clock gates that they enable.
  task automatic send(input logic [31:0] data, input logic [3:0] k);
    @(negedge clk);
    link_rx_valid[2] <= 1'b1;
    link_rx_data[2]  <= data;
    link_rx_k[2]     <= k;
    @(negedge clk);
    link_rx_valid[2] <= 1'b0;
  endtask

  task automatic send_symbol(input logic [2:0] stype1);
    send(symbol_word(S0_STATUS, 5'd0, BUFFER_STATUS, stype1, 3'd0), 4'b1000);
  endtask

  // ANSWERS ON LINK 2
  // The receiver's packet-not-accepted for a word outside a packet carries cause 5.
  int not_accepted = 0;

  always @(posedge clk)
    if (rst_n && link_tx_valid[2] && link_tx_k[2] == 4'b1000 &&
        (link_tx_data[2][31:24] == DELIM_SC || link_tx_data[2][31:24] == DELIM_PD) &&
        link_tx_data[2][23:21] == S0_NOT_ACCEPTED) begin
      if (link_tx_data[2][15:11] == 5'd5 && link_tx_data[2][20:16] == 5'd0)
        not_accepted <= not_accepted + 1;
      else
        fail($sformatf("link 2 sent packet-not-accepted(%0d, %0d)", link_tx_data[2][20:16], link_tx_data[2][15:11]));
    end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0d at cycle %0d: %s", errors, cycle, what);
  endtask

  always @(posedge clk)
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: %0d cycles", WATCHDOG));
      $display("BENCH FAIL");
      $finish;
    end

  // SEQUENCE
  // Three words of a packet leave the receiver's word count at 3 after the stomp, so the data
  // word that follows is judged with a count between 2 and 69.
  initial begin
    logic [31:0] value;

    repeat (20) @(posedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    reg_write(REG_LINK_ENABLE, 32'h4);
    repeat (40) @(posedge clk);

    send_symbol(S1_SOP);
    send(32'h0012_3456, 4'b0000);
    send(32'h1111_1111, 4'b0000);
    send(32'h2222_2222, 4'b0000);
    send_symbol(S1_STOMP);
    repeat (40) @(posedge clk);
    reg_read(REG_RX_ERRORS_2, value);
    if (value !== 32'd0)
      fail($sformatf("stomped packet on link 2: RX_ERRORS reads %h, expected 0", value));
    if (not_accepted != 0)
      fail($sformatf("stomped packet on link 2: %0d packet-not-accepted sent, expected none", not_accepted));

    send(32'h3333_3333, 4'b0000);
    repeat (40) @(posedge clk);
    reg_read(REG_RX_ERRORS_2, value);
    if (value !== 32'd1)
      fail($sformatf("data word after a stomp on link 2: RX_ERRORS reads %h, expected 1", value));
    if (not_accepted != 1)
      fail($sformatf("data word after a stomp on link 2: %0d packet-not-accepted(0, 5) sent, expected 1", not_accepted));

    $display("link 2: %0d packet-not-accepted(0, 5) in %0d cycles", not_accepted, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
