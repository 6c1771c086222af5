// Egress reader: streams released packets from the reorder banks to fabric_out, one line a cycle.
module trk_egress_reader (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            release_valid,
  input  logic [1:0]      release_link,
  input  logic [7:0]      release_block,
  input  logic [7:0]      release_length,
  input  logic [4:0]      release_lines,
  input  logic            release_chain,
  output logic            reader_ready,
  output logic            bank_en,
  output logic [8:0]      bank_addr,
  input  logic [127:0]    bank_rdata,
  output logic            link_read,
  output logic [7:0]      link_addr,
  input  logic [7:0]      link_rdata,
  output logic            free_valid,
  output logic [7:0]      free_block,
  output logic [1:0]      free_link,
  input  logic            push_full,
  output logic            fabric_out_valid,
  input  logic            fabric_out_ready,
  output logic            fabric_out_sop,
  output logic            fabric_out_eop,
  output logic [3:0]      fabric_out_empty,
  output logic [127:0]    fabric_out_data,
  output logic            ev_out_packet,
  output logic            out_stalled,
  output logic            idle
);

  // ADDRESS STAGE
  logic       address_valid;
  logic [7:0] address_block;
  logic       address_odd;
  logic [4:0] address_left;     // lines of the packet after this one
  logic       address_sop;
  logic [3:0] address_empty;    // empty bytes of the packet's last line
  logic [1:0] address_link;
  logic       link_pending;     // link of address_block to be read next cycle
  logic       link_fresh;       // link_rdata holds the link read at the last edge
  logic [7:0] next_block;

  // READ, CAPTURE AND OUTPUT STAGES
  logic         read_valid;
  logic         read_sop;
  logic         read_eop;
  logic [3:0]   read_empty;
  logic         capture_valid;
  logic         capture_sop;
  logic         capture_eop;
  logic [3:0]   capture_empty;
  logic [127:0] capture_data;
  logic         skid_valid;
  logic         skid_sop;
  logic         skid_eop;
  logic [3:0]   skid_empty;
  logic [127:0] skid_data;

  // FLOW CONTROL
  // Every stage stalls on flops only; the pin's ready reaches the output and skid registers alone.
  logic capture_move;
  logic read_move;
  logic block_done;
  logic address_read;
  logic address_free;

  assign capture_move = capture_valid & ~skid_valid;
  assign read_move    = read_valid & (~capture_valid | capture_move);
  assign block_done   = address_odd | address_left == 5'd0;
  assign address_read = address_valid & (~read_valid | read_move) & ~(block_done & push_full);
  assign address_free = ~address_valid | address_read;
  assign reader_ready = address_free & (~address_valid | address_left == 5'd0);

  assign bank_en    = address_read;
  assign bank_addr  = {address_block, address_odd};
  assign free_valid = address_read & block_done;
  assign free_block = address_block;
  assign free_link  = address_link;
  assign link_read  = link_pending;
  assign link_addr  = address_block;

  // NEW PACKET
  // The line count and the first link read come ready from the release loop.
  logic [3:0] tail_bytes;

  assign tail_bytes = {release_length[2:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_block <= '0;
      address_odd   <= 1'b0;
      address_left  <= '0;
      address_sop   <= 1'b0;
      address_empty <= '0;
      address_link  <= '0;
      link_pending  <= 1'b0;
      link_fresh    <= 1'b0;
      next_block    <= '0;
    end else begin
      link_fresh   <= link_pending;
      link_pending <= 1'b0;
      if (link_fresh)
        next_block <= link_rdata;

      if (address_read & address_left != 5'd0) begin
        address_left <= address_left - 5'd1;
        address_sop  <= 1'b0;
        address_odd  <= ~address_odd;
        if (address_odd) begin
          address_block <= link_fresh ? link_rdata : next_block;
          link_pending  <= address_left >= 5'd3;
        end
      end else if (release_valid) begin
        address_valid <= 1'b1;
        address_block <= release_block;
        address_odd   <= 1'b0;
        address_left  <= release_lines;
        address_sop   <= 1'b1;
        address_empty <= (tail_bytes == 4'd0) ? 4'd0 : 4'd0 - tail_bytes;
        address_link  <= release_link;
        link_pending  <= release_chain;
      end else if (address_read) begin
        address_valid <= 1'b0;
      end
    end
  end

  // READ STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_sop   <= 1'b0;
      read_eop   <= 1'b0;
      read_empty <= '0;
    end else if (address_read | read_move) begin
      read_valid <= address_read;
      read_sop   <= address_sop;
      read_eop   <= address_left == 5'd0;
      read_empty <= (address_left == 5'd0) ? address_empty : 4'd0;
    end
  end

  // CAPTURE AT THE BANK PINS
  logic capture_clk;

  trk_clock_gate u_capture_gate (.clk(clk), .enable(read_move), .scan_en(scan_en), .gated_clk(capture_clk));

  always_ff @(posedge capture_clk) capture_data <= bank_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_sop   <= 1'b0;
      capture_eop   <= 1'b0;
      capture_empty <= '0;
    end else if (read_move | capture_move) begin
      capture_valid <= read_move;
      capture_sop   <= read_sop;
      capture_eop   <= read_eop;
      capture_empty <= read_empty;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // The first word leaves with the ackID bits and the trunk tag cleared.
  logic [127:0] clean_data;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;
  logic         out_take;

  assign clean_data = capture_sop ? (capture_data & {5'b0, 11'h7FF, 16'h0, 96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF})
                                  : capture_data;
  assign out_load   = ~fabric_out_valid | fabric_out_ready;
  assign skid_load  = capture_move & ~out_load;
  assign out_take   = out_load & (skid_valid | capture_move);

  // Reset opens the output gate so that the output flops clear even with no reset edge.
  trk_clock_gate u_out_gate  (.clk(clk), .enable(out_take | ~rst_n), .scan_en(scan_en), .gated_clk(out_clk));
  trk_clock_gate u_skid_gate (.clk(clk), .enable(skid_load), .scan_en(scan_en), .gated_clk(skid_clk));

  always_ff @(posedge skid_clk) begin
    skid_data  <= clean_data;
    skid_sop   <= capture_sop;
    skid_eop   <= capture_eop;
    skid_empty <= capture_empty;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_out_sop   <= 1'b0;
      fabric_out_eop   <= 1'b0;
      fabric_out_empty <= '0;
      fabric_out_data  <= '0;
    end else if (skid_valid) begin
      fabric_out_sop   <= skid_sop;
      fabric_out_eop   <= skid_eop;
      fabric_out_empty <= skid_empty;
      fabric_out_data  <= skid_data;
    end else begin
      fabric_out_sop   <= capture_sop;
      fabric_out_eop   <= capture_eop;
      fabric_out_empty <= capture_empty;
      fabric_out_data  <= clean_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_out_valid <= 1'b0;
      skid_valid       <= 1'b0;
      ev_out_packet    <= 1'b0;
      out_stalled      <= 1'b0;
    end else begin
      if (out_load)
        fabric_out_valid <= skid_valid | capture_move;
      if (skid_load)
        skid_valid <= 1'b1;
      else if (out_load)
        skid_valid <= 1'b0;
      ev_out_packet <= fabric_out_valid & fabric_out_ready & fabric_out_eop;

      // Seen one cycle late by the gap timer, so that the pin's ready goes into a flop first.
      out_stalled   <= fabric_out_valid & ~fabric_out_ready;
    end
  end

  // No packet in any stage and none on fabric_out
  assign idle = ~address_valid & ~read_valid & ~capture_valid & ~skid_valid & ~fabric_out_valid;

endmodule
