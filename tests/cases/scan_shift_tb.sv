// Shift test of every scan chain of the stitched srio_trunk netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;           // pattern bits beyond the longest chain
  localparam real PERIOD = 40.0;

  // CLOCKS
  // Both clocks shift at 25 MHz on the same edges. No chain crosses between them, so they need
  // no phase relation beyond that.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(PERIOD / 2) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // PORTS
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  srio_trunk dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(1'b1), .axi_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .link0_rx_valid(1'b0), .link0_rx_data(32'h0), .link0_rx_k(4'h0),
    .link0_tx_valid(), .link0_tx_ready(1'b0), .link0_tx_data(), .link0_tx_k(),
    .link1_rx_valid(1'b0), .link1_rx_data(32'h0), .link1_rx_k(4'h0),
    .link1_tx_valid(), .link1_tx_ready(1'b0), .link1_tx_data(), .link1_tx_k(),
    .link2_rx_valid(1'b0), .link2_rx_data(32'h0), .link2_rx_k(4'h0),
    .link2_tx_valid(), .link2_tx_ready(1'b0), .link2_tx_data(), .link2_tx_k(),
    .link3_rx_valid(1'b0), .link3_rx_data(32'h0), .link3_rx_k(4'h0),
    .link3_tx_valid(), .link3_tx_ready(1'b0), .link3_tx_data(), .link3_tx_k(),
    .fabric_in_valid(1'b0), .fabric_in_ready(), .fabric_in_sop(1'b0), .fabric_in_eop(1'b0),
    .fabric_in_empty(4'h0), .fabric_in_data(128'h0),
    .fabric_out_valid(), .fabric_out_ready(1'b1), .fabric_out_sop(), .fabric_out_eop(),
    .fabric_out_empty(), .fabric_out_data(),
    .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_awaddr(12'h0), .s_axi_awprot(3'h0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0),
    .s_axi_bvalid(), .s_axi_bready(1'b1), .s_axi_bresp(),
    .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_araddr(12'h0), .s_axi_arprot(3'h0),
    .s_axi_rvalid(), .s_axi_rready(1'b1), .s_axi_rdata(), .s_axi_rresp()
  );

  // PATTERN
  // Four segments, each longer than every chain: random bits, all zeros, all ones, random bits.
  // The last segment only pushes the ones out, and lets the length search see random bits at
  // every lag it tries.
  int expected [CHAINS];
  int segment;
  int total = 0;
  logic [CHAINS-1:0] stream [];
  logic [CHAINS-1:0] observed [];

  function automatic logic [CHAINS-1:0] pattern(int cycle);
    case (cycle / segment)
      1: return '0;
      2: return '1;
      default: return CHAINS'($urandom);
    endcase
  endfunction

  // The length of a chain is the smallest lag at which its output repeats its input exactly,
  // from that lag to the end of the shift. A chain that never does has length 0.
  function automatic int measure(int chain);
    for (int lag = 1; lag <= total - MARGIN; lag++) begin
      int cycle = lag;
      while (cycle <= total && observed[cycle][chain] === stream[cycle - lag][chain])
        cycle++;
      if (cycle > total) return lag;
    end
    return 0;
  endfunction

  // SEQUENCE
  int failed = 0;

  initial begin
    automatic int longest = 0;

    foreach (expected[chain]) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $display("scan_shift: chain %0d FAIL, no expected length", chain);
        $error("scan_shift: +chain%0d=LENGTH missing", chain);
        failed++;
      end
      else if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL");
      $finish;
    end

    segment = longest + MARGIN;
    stream = new[4 * segment + 1];
    observed = new[4 * segment + 1];
    foreach (stream[cycle]) stream[cycle] = pattern(cycle);
    total = 4 * segment;

    // Shift
    // The input changes on the falling edge and the output is read there, one cycle apart.
    scan_in = stream[0];
    for (int cycle = 1; cycle <= total; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = stream[cycle];
    end

    // Compare
    // After its first length cycles a chain must give back exactly what went in, and never an
    // unknown. Errors are counted by segment, so a stuck flop shows in the zero or one pass.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = expected[chain];
      automatic int wrong [3] = '{0, 0, 0};
      automatic int unknown = 0;
      automatic int found;

      for (int cycle = length; cycle <= total; cycle++) begin
        automatic logic bit_out = observed[cycle][chain];
        if ($isunknown(bit_out)) unknown++;
        else if (bit_out !== stream[cycle - length][chain]) wrong[((cycle - length) / segment) % 3]++;
      end
      found = measure(chain);

      if (found == length && unknown == 0 && wrong.sum() == 0) begin
        $display("scan_shift: chain %0d PASS, %0d flops, %0d bits", chain, length, total - length + 1);
      end
      else begin
        $display("scan_shift: chain %0d FAIL, %0d flops expected, %0d measured, wrong bits %0d random %0d zero %0d one, %0d unknown",
                 chain, length, found, wrong[0], wrong[1], wrong[2], unknown);
        $error("scan_shift: chain %0d does not shift", chain);
        failed++;
      end
    end

    if (failed == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (total > 0);
    #(PERIOD * (total + 100));
    $error("scan_shift: watchdog expired after %0d cycles", total + 100);
    $display("scan_shift: FAIL");
    $finish;
  end

endmodule
