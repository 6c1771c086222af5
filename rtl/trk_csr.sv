// Configuration and counter registers in the core domain, reached from the AXI slave by request and acknowledge.
module trk_csr #(
  parameter int FLOWS = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            req,
  input  logic            write,
  input  logic [11:2]     addr,
  input  logic [31:0]     wdata,
  input  logic [3:0]      wstrb,
  output logic            ack,
  output logic [31:0]     rdata,

  output logic [3:0]      link_enable,
  output logic [15:0]     hash_salt,
  output logic [15:0]     ack_timeout,
  output logic [19:0]     gap_timeout,
  output logic [7:0]      link_bias,

  input  logic [3:0][31:0] link_status,
  input  logic [3:0]      ev_tx_packet,
  input  logic [3:0]      ev_rx_packet,
  input  logic [3:0]      ev_rx_error,
  input  logic [3:0]      ev_retry,
  input  logic [3:0][4:0] ev_lost,
  input  logic            ev_gap,
  input  logic            ev_late,
  input  logic            ev_out_packet,

  input  logic [7:0]      restart_status,
  input  logic [3:0][2:0] restart_flags,
  input  logic            ev_restart,
  input  logic [3:0]      ev_restart_discard,
  input  logic [2:0]      ev_restart_flush,
  input  logic            ev_restart_timeout
);

  localparam logic [31:0] ID_VALUE   = 32'h5254_0100;
  localparam int          COUNTERS   = 24;
  localparam logic [31:0] STATUS_USED = 32'h1F1F_1F1F;  // LINK_STATUS bits driven by the link

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    for (int b = 0; b < 4; b++)
      merge_bytes[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
  endfunction

  // ACCESS DECODE
  // An access takes effect at the one edge where req is seen without ack.
  logic access, write_access, read_access;
  assign access       = req & ~ack;
  assign write_access = access & write;
  assign read_access  = access & ~write;

  logic hit_link_enable, hit_hash_salt, hit_ack_timeout, hit_gap_timeout, hit_link_bias;
  assign hit_link_enable = addr == 10'h001;
  assign hit_hash_salt   = addr == 10'h002;
  assign hit_ack_timeout = addr == 10'h003;
  assign hit_gap_timeout = addr == 10'h004;
  assign hit_link_bias   = addr == 10'h005;

  // Counters occupy byte addresses 0x080 to 0x0DC in index order.
  logic        counter_window;
  logic [4:0]  counter_index;
  assign counter_window = (addr[11:8] == 4'h0) &&
                          (addr[7:6] == 2'b10 || addr[7:4] == 4'hC || addr[7:4] == 4'hD);
  assign counter_index  = {addr[6], addr[5:2]};

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ack <= 1'b0;
    else if (access)
      ack <= 1'b1;
    else if (!req)
      ack <= 1'b0;

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      link_enable <= 4'h0;
    else if (write_access && hit_link_enable && wstrb[0])
      link_enable <= wdata[3:0];

  // Every gate also opens during reset, because a flop behind a closed gate would otherwise
  // miss a reset that was already asserted when simulation or power-up began.
  logic in_reset;
  logic hash_salt_clk, ack_timeout_clk, gap_timeout_clk, link_bias_clk;

  assign in_reset = ~rst_n;

  trk_clock_gate u_gate_hash_salt (
    .clk(clk), .enable(in_reset | (write_access & hit_hash_salt)), .scan_en(scan_en), .gated_clk(hash_salt_clk)
  );
  trk_clock_gate u_gate_ack_timeout (
    .clk(clk), .enable(in_reset | (write_access & hit_ack_timeout)), .scan_en(scan_en), .gated_clk(ack_timeout_clk)
  );
  trk_clock_gate u_gate_gap_timeout (
    .clk(clk), .enable(in_reset | (write_access & hit_gap_timeout)), .scan_en(scan_en), .gated_clk(gap_timeout_clk)
  );
  trk_clock_gate u_gate_link_bias (
    .clk(clk), .enable(in_reset | (write_access & hit_link_bias)), .scan_en(scan_en), .gated_clk(link_bias_clk)
  );

  always_ff @(posedge hash_salt_clk or negedge rst_n)
    if (!rst_n)
      hash_salt <= '0;
    else if (write_access && hit_hash_salt)
      hash_salt <= 16'(merge_bytes({16'h0, hash_salt}, wdata, wstrb));

  always_ff @(posedge ack_timeout_clk or negedge rst_n)
    if (!rst_n)
      ack_timeout <= 16'h0800;
    else if (write_access && hit_ack_timeout)
      ack_timeout <= 16'(merge_bytes({16'h0, ack_timeout}, wdata, wstrb));

  always_ff @(posedge gap_timeout_clk or negedge rst_n)
    if (!rst_n)
      gap_timeout <= 20'h0_4000;
    else if (write_access && hit_gap_timeout)
      gap_timeout <= 20'(merge_bytes({12'h0, gap_timeout}, wdata, wstrb));

  always_ff @(posedge link_bias_clk or negedge rst_n)
    if (!rst_n)
      link_bias <= 8'h10;
    else if (write_access && hit_link_bias && wstrb[0])
      link_bias <= wdata[7:0];

  // EVENT REGISTERS
  // Events are registered once here because they arrive from across the die.
  logic [COUNTERS-1:0][6:0] event_amount;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      event_amount <= '0;
    else begin
      for (int n = 0; n < 4; n++) begin
        event_amount[4*n + 0] <= {6'h0, ev_tx_packet[n]};
        event_amount[4*n + 1] <= {6'h0, ev_rx_packet[n]};
        event_amount[4*n + 2] <= {6'h0, ev_rx_error[n]};
        event_amount[4*n + 3] <= {6'h0, ev_retry[n]};
      end
      event_amount[16] <= {6'h0, ev_gap};
      event_amount[17] <= {6'h0, ev_late};
      event_amount[18] <= 7'(ev_lost[0]) + 7'(ev_lost[1]) + 7'(ev_lost[2]) + 7'(ev_lost[3]);
      event_amount[19] <= {6'h0, ev_out_packet};
      event_amount[20] <= {6'h0, ev_restart};
      event_amount[21] <= 7'(ev_restart_discard[0]) + 7'(ev_restart_discard[1]) +
                          7'(ev_restart_discard[2]) + 7'(ev_restart_discard[3]);
      event_amount[22] <= {4'h0, ev_restart_flush};
      event_amount[23] <= {6'h0, ev_restart_timeout};
    end

  // COUNTERS
  // A clearing write wins over an event of the same cycle, and that event is then counted.
  logic [COUNTERS-1:0][31:0] count;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clear, counter_clk;
    logic [31:0] value;

    assign clear = write_access && counter_window && counter_index == 5'(i);

    trk_clock_gate u_gate (
      .clk(clk), .enable(in_reset | clear | (|event_amount[i])), .scan_en(scan_en), .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else if (clear)
        value <= 32'(event_amount[i]);
      else
        value <= value + 32'(event_amount[i]);

    assign count[i] = value;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (addr[11:8] == 4'h0) begin
      case (addr[7:2])
        6'h00: read_value = ID_VALUE;
        6'h01: read_value = {28'h0, link_enable};
        6'h02: read_value = {16'h0, hash_salt};
        6'h03: read_value = {16'h0, ack_timeout};
        6'h04: read_value = {12'h0, gap_timeout};
        6'h05: read_value = {24'h0, link_bias};
        6'h06: read_value = {24'h0, 8'(FLOWS)};
        6'h07: read_value = {24'h0, restart_status};
        6'h10, 6'h11, 6'h12, 6'h13: begin
          read_value = link_status[addr[3:2]] & STATUS_USED;
          read_value[25] = link_enable[addr[3:2]];
          read_value[31:29] = restart_flags[addr[3:2]];
        end
        default: if (counter_window) read_value = count[counter_index];
      endcase
    end
  end

  logic rdata_clk;

  trk_clock_gate u_gate_rdata (
    .clk(clk), .enable(in_reset | read_access), .scan_en(scan_en), .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n)
    if (!rst_n)
      rdata <= '0;
    else if (read_access)
      rdata <= read_value;

endmodule
