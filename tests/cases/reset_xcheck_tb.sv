// Four-state check that no control output of srio_trunk is unknown once both resets have acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
`ifdef XCHECK_BAD
  logic axi_rst_n = 1'bx;         // never driven, so the AXI slave's outputs stay unknown
`else
  logic axi_rst_n = 1'b0;
`endif

  always #4.237 clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  // PORTS
  logic [3:0] link_rx_valid = '0;
  logic [3:0] link_tx_ready = '0;
  logic [3:0] link_tx_valid;
  logic fabric_in_ready;
  logic fabric_out_valid;
  logic fabric_out_sop;
  logic fabric_out_eop;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [15:0] scan_out;

  srio_trunk dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .link0_rx_valid(link_rx_valid[0]), .link0_rx_data(32'h0), .link0_rx_k(4'h0),
    .link0_tx_valid(link_tx_valid[0]), .link0_tx_ready(link_tx_ready[0]), .link0_tx_data(), .link0_tx_k(),
    .link1_rx_valid(link_rx_valid[1]), .link1_rx_data(32'h0), .link1_rx_k(4'h0),
    .link1_tx_valid(link_tx_valid[1]), .link1_tx_ready(link_tx_ready[1]), .link1_tx_data(), .link1_tx_k(),
    .link2_rx_valid(link_rx_valid[2]), .link2_rx_data(32'h0), .link2_rx_k(4'h0),
    .link2_tx_valid(link_tx_valid[2]), .link2_tx_ready(link_tx_ready[2]), .link2_tx_data(), .link2_tx_k(),
    .link3_rx_valid(link_rx_valid[3]), .link3_rx_data(32'h0), .link3_rx_k(4'h0),
    .link3_tx_valid(link_tx_valid[3]), .link3_tx_ready(link_tx_ready[3]), .link3_tx_data(), .link3_tx_k(),
    .fabric_in_valid(1'b0), .fabric_in_ready(fabric_in_ready), .fabric_in_sop(1'b0), .fabric_in_eop(1'b0),
    .fabric_in_empty(4'h0), .fabric_in_data(128'h0),
    .fabric_out_valid(fabric_out_valid), .fabric_out_ready(1'b1), .fabric_out_sop(fabric_out_sop),
    .fabric_out_eop(fabric_out_eop), .fabric_out_empty(), .fabric_out_data(),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'h0), .s_axi_awprot(3'h0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'h0), .s_axi_arprot(3'h0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .s_axi_rdata(), .s_axi_rresp()
  );

  // CONTROL OUTPUTS
  // The scan outputs are not control outputs. On a stitched netlist each one follows the last flop
  // of its chain, which may have no reset and so stays unknown until data reaches it, so they are
  // counted and printed apart.
  wire [12:0] control = {link_tx_valid, fabric_in_ready, fabric_out_valid, fabric_out_sop, fabric_out_eop,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  // SEQUENCE
  // The resets stay low for sixteen core cycles, long enough for both synchronizer chains and the
  // three delay stages of the core chain, and the outputs are checked in every cycle after that.
  integer unknown = 0;
  integer unknown_scan = 0;

  initial begin
    repeat (16) @(posedge clk);
    forever begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("unknown control output at %0t ns: %b", $time, control);
      end
      if ($isunknown(scan_out))
        unknown_scan = unknown_scan + 1;
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    $display("scan outputs unknown in %0d cycles after reset, last value %b", unknown_scan, scan_out);
    if (unknown == 0) $display("RESET XCHECK PASS: 13 control outputs known in every cycle after reset");
    else $error("RESET XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
