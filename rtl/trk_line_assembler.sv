// Line assembler: packs one link's words into fabric-format lines held in two line registers.
module trk_line_assembler (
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
  input  logic         grant,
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
  output logic [31:0]  cand_desc_data,
  output logic         spare_take,
  output logic [1:0]   open_packets,
  output logic [3:0]   open_blocks,
  output logic         ev_flush
);

  // LINE REGISTERS
  logic [1:0][3:0][31:0] line_data;     // word 0 in the top bits
  logic [1:0][2:0]       line_words;
  logic [1:0]            line_odd;      // second line of its block
  logic [1:0]            line_first;    // first line of its packet
  logic [1:0]            line_end;
  logic [1:0]            line_bad;
  logic [1:0]            line_flushed;  // ends a packet that a restart turned into a discard
  logic [1:0][6:0]       line_flow;
  logic [1:0][8:0]       line_seq;
  logic [6:0]            oldest_flow;   // copy of the oldest register's flow and sequence
  logic [8:0]            oldest_seq;
  logic [1:0][7:0]       line_length;   // halfwords
  logic                  oldest;
  logic [1:0]            count;

  // RECEIVE STATE
  logic       packet_active;
  logic       filling;                  // newest line belongs to the packet being received
  logic       packet_lines;             // the packet has a line
  logic       overrun;
  logic       packet_flushed;
  logic       next_odd;
  logic [6:0] packet_flow;
  logic [8:0] packet_seq;
  logic [6:0] packet_words;

  // WRITE STATE
  logic [7:0] current_block;
  logic [7:0] first_block;
  logic [3:0] written_blocks;

  // OLDEST LINE AS A WRITE CANDIDATE
  // A line with no words carries only the end of its packet: no bank write, no block.
  // An end that arrives alone for the packet's only held line, or for a packet with no line
  // held, makes that line a candidate in the same cycle, so the last line is written one
  // cycle earlier. The writer's fields read a copy of the oldest pointer of their own.
  logic       oldest_copy;
  logic       end_now;
  logic       fast_line;
  logic       fast_empty;
  logic       fast;
  logic       bad_now;
  logic       flush_now;
  logic       line_leaves;
  logic       oldest_end;
  logic       oldest_broken;
  logic       oldest_flushed;
  logic       oldest_bad;
  logic       oldest_first;
  logic       oldest_odd;
  logic       oldest_empty;
  logic [7:0] oldest_length;
  logic       bad_end;
  logic       takes_spare;
  logic [7:0] desc_first;

  assign end_now     = in_end & packet_active & ~in_first & ~in_valid;
  assign fast_line   = end_now & (count == 2'd1) & filling;
  assign fast_empty  = end_now & (count == 2'd0) & packet_lines;
  assign fast        = fast_line | fast_empty;
  assign bad_now     = ~in_good | overrun;
  assign flush_now   = discard | (packet_flushed & ~in_first);
  assign line_leaves = grant & ~fast_empty;

  // RESTART DISCARD
  // While the discard input is high, every packet that ends is dropped, and so is a packet
  // that was open at any time while it was high. An ended packet still waiting for its last
  // write is caught at the write, so no packet received before a restart is queued after it.
  assign oldest_end     = line_end[oldest_copy] | fast;
  assign oldest_broken  = fast ? bad_now : line_bad[oldest];
  assign oldest_flushed = discard | (fast ? flush_now : line_flushed[oldest]);
  assign oldest_bad     = oldest_broken | oldest_flushed;
  assign oldest_first   = ~fast_empty & line_first[oldest];
  assign oldest_odd     = ~fast_empty & line_odd[oldest];
  assign oldest_empty   = fast_empty | line_words[oldest] == 3'd0;
  assign oldest_length  = fast ? {packet_words, 1'b0} : line_length[oldest];
  assign bad_end        = oldest_end & oldest_bad;
  assign takes_spare    = ~bad_end & ~oldest_empty & ~oldest_odd;
  assign desc_first     = oldest_first ? spare_block : first_block;

  assign cand_valid = (count != 2'd0 | fast_empty) &
                      (oldest_end | line_words[oldest_copy] == 3'd4) &
                      (~takes_spare | spare_valid);
  assign cand_end        = oldest_end;
  assign cand_urgent     = (count == 2'd2) & (line_end[oldest ^ 1'b1] | line_words[oldest ^ 1'b1] >= 3'd3);
  assign cand_flow       = oldest_flow;
  assign cand_seq        = oldest_seq;
  assign cand_data       = line_data[oldest];
  assign cand_addr       = {oldest_odd ? current_block : spare_block, oldest_odd};
  assign cand_write      = ~bad_end & ~oldest_empty;
  assign cand_link       = takes_spare & ~oldest_first;
  assign cand_link_block = current_block;
  assign cand_desc       = oldest_end & ~(oldest_bad & written_blocks == 4'd0);
  assign spare_take      = grant & takes_spare;

  // A bad packet is queued with its block count in place of the length, so that the
  // release loop drops it and the walker returns its blocks in queue order.
  always_comb begin
    if (oldest_bad)
      cand_desc_data = {first_block, cand_flow, cand_seq, 4'hF, written_blocks - 4'd1};
    else
      cand_desc_data = {desc_first, cand_flow, cand_seq, oldest_length};
  end

  // WORD PLACEMENT
  logic       newest;
  logic       new_index;
  logic       slot_free;
  logic       newest_leaving;
  logic       word_take;
  logic       create;
  logic       create_ok;
  logic       append;
  logic       overrun_now;
  logic [6:0] words_now;
  logic       end_take;
  logic       end_mark;
  logic       end_alone;
  logic       end_index;

  assign newest         = oldest ^ count[1];
  assign new_index      = oldest ^ count[0];
  assign slot_free      = (count != 2'd2) | grant;
  assign newest_leaving = grant & (count == 2'd1);

  assign word_take   = in_valid & (in_first | (packet_active & ~overrun));
  assign create      = word_take & (in_first | ~filling | newest_leaving | line_words[newest] == 3'd4);
  assign create_ok   = create & slot_free;
  assign append      = word_take & ~create;
  assign overrun_now = create & ~slot_free;
  assign words_now   = (in_first ? 7'd0 : packet_words) + {6'd0, word_take};

  // The end marks the packet's newest line while it is still held, or else takes a line of its own.
  assign end_take  = in_end & (packet_active | in_first);
  assign end_mark  = end_take & (create_ok | append | (filling & ~newest_leaving & ~in_first));
  assign end_alone = end_take & ~end_mark & ~in_first & packet_lines & slot_free & ~(fast & grant);
  assign end_index = (create_ok | end_alone) ? new_index : newest;

  // LINE DATA
  genvar gi, gw;
  generate
    for (gi = 0; gi < 2; gi++) begin : g_line
      for (gw = 0; gw < 4; gw++) begin : g_word
        logic        word_load;
        logic        word_clk;
        logic [31:0] word;
        assign word_load = (create_ok & new_index == gi & gw == 0) |
                           (append & newest == gi & line_words[gi] == gw);
        trk_clock_gate u_gate (.clk(clk), .enable(word_load), .scan_en(scan_en), .gated_clk(word_clk));
        always_ff @(posedge word_clk) word <= in_data;
        assign line_data[gi][3-gw] = word;
      end
    end
  endgenerate

  // FLOW AND SEQUENCE OF EVERY LINE REGISTER
  // A free line register is loaded with the flow and sequence of the packet being received,
  // so an end that arrives alone finds them in the oldest register. Every write of these
  // fields takes the same value. The oldest register's pair is kept in flops of its own, so
  // the writer's ordering compares start from flops with no select in front.
  logic [6:0] flow_next;
  logic [8:0] seq_next;
  logic [1:0] field_load;
  logic       oldest_next;

  assign flow_next   = (in_valid & in_first) ? in_data[15:9] : packet_flow;
  assign seq_next    = (in_valid & in_first) ? in_data[8:0] : packet_seq;
  assign oldest_next = oldest ^ line_leaves;

  always_comb
    for (int s = 0; s < 2; s++)
      field_load[s] = count == 2'd0 | (count == 2'd1 & oldest != 1'(s)) |
                      ((create_ok | end_alone) & new_index == 1'(s)) |
                      (end_mark & end_index == 1'(s));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_flow   <= '0;
      line_seq    <= '0;
      oldest_flow <= '0;
      oldest_seq  <= '0;
    end else begin
      for (int s = 0; s < 2; s++)
        if (field_load[s]) begin
          line_flow[s] <= flow_next;
          line_seq[s]  <= seq_next;
        end
      oldest_flow <= field_load[oldest_next] ? flow_next : line_flow[oldest_next];
      oldest_seq  <= field_load[oldest_next] ? seq_next : line_seq[oldest_next];
    end
  end

  // LINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest      <= 1'b0;
      oldest_copy <= 1'b0;
      count       <= 2'd0;
      line_words  <= '0;
      line_odd    <= '0;
      line_first  <= '0;
      line_end     <= '0;
      line_bad     <= '0;
      line_flushed <= '0;
      line_length  <= '0;
    end else begin
      oldest      <= oldest ^ line_leaves;
      oldest_copy <= oldest_copy ^ line_leaves;
      count       <= count - {1'b0, line_leaves} + {1'b0, create_ok | end_alone};

      if (create_ok) begin
        line_words[new_index] <= 3'd1;
        line_odd[new_index]   <= in_first ? 1'b0 : next_odd;
        line_first[new_index] <= in_first;
        line_end[new_index]     <= 1'b0;
        line_bad[new_index]     <= 1'b0;
        line_flushed[new_index] <= 1'b0;
      end
      if (append)
        line_words[newest] <= line_words[newest] + 3'd1;
      if (end_alone) begin
        line_words[new_index] <= 3'd0;
        line_odd[new_index]   <= 1'b0;
        line_first[new_index] <= 1'b0;
      end

      if (end_mark | end_alone) begin
        line_end[end_index]     <= 1'b1;
        line_bad[end_index]     <= ~in_good | overrun | overrun_now;
        line_flushed[end_index] <= flush_now;
        line_length[end_index]  <= {words_now, 1'b0};
      end
    end
  end

  // RECEIVE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active  <= 1'b0;
      filling        <= 1'b0;
      packet_lines   <= 1'b0;
      overrun        <= 1'b0;
      packet_flushed <= 1'b0;
      next_odd       <= 1'b0;
      packet_flow    <= '0;
      packet_seq     <= '0;
      packet_words   <= '0;
    end else begin
      if (in_valid & in_first) begin
        packet_active <= 1'b1;
        packet_flow   <= in_data[15:9];
        packet_seq    <= in_data[8:0];
        overrun       <= overrun_now;
        filling       <= create_ok;
        packet_lines  <= create_ok;
      end else begin
        if (overrun_now)
          overrun <= 1'b1;
        if (create_ok) begin
          filling      <= 1'b1;
          packet_lines <= 1'b1;
        end else if (newest_leaving)
          filling <= 1'b0;
      end
      if (in_valid & in_first)
        packet_flushed <= discard;
      else if (discard)
        packet_flushed <= 1'b1;
      if (word_take)
        packet_words <= words_now;
      if (create_ok)
        next_odd <= in_first ? 1'b1 : ~next_odd;
      if (end_take) begin
        packet_active <= 1'b0;
        filling       <= 1'b0;
      end
    end
  end

  // WRITE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_block  <= '0;
      first_block    <= '0;
      written_blocks <= '0;
      open_packets   <= '0;
      ev_flush       <= 1'b0;
    end else begin
      if (spare_take) begin
        current_block <= spare_block;
        if (oldest_first)
          first_block <= spare_block;
      end
      if (grant & oldest_end)
        written_blocks <= 4'd0;
      else if (spare_take)
        written_blocks <= oldest_first ? 4'd1 : written_blocks + 4'd1;
      open_packets <= open_packets + {1'b0, in_valid & in_first & create_ok}
                                   - {1'b0, grant & oldest_end};
      ev_flush     <= grant & oldest_end & ~oldest_broken & oldest_flushed;
    end
  end

  assign open_blocks = written_blocks;

endmodule
