// Release loop: compares the four link heads with their flows' expected sequences in one cycle.
module trk_release_loop #(
  parameter int FLOWS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][3:0]       head_valid,
  input  logic [3:0][3:0][31:0] head_desc,
  input  logic [3:0][8:0]       head_expected,
  input  logic [3:0]            append,
  input  logic [3:0][6:0]       cand_flow,
  input  logic [6:0]            staged_flow,
  input  logic                  table_add,
  input  logic [31:0]           table_desc,
  input  logic                  table_move,
  input  logic                  reader_ready,
  input  logic                  walker_ready,
  input  logic                  gap_hold,
  input  logic [19:0]           gap_timeout,
  input  logic                  restart_hold,
  input  logic                  flush,
  input  logic                  queues_empty,
  output logic [3:0]            pop,
  output logic [3:0]            forward_hit,
  output logic [3:0][8:0]       cand_expected,
  output logic [8:0]            staged_expected,
  output logic                  release_valid,
  output logic [1:0]            release_link,
  output logic [7:0]            release_block,
  output logic [7:0]            release_length,
  output logic [4:0]            release_lines,
  output logic                  release_chain,
  output logic                  drop_valid,
  output logic [1:0]            drop_link,
  output logic [7:0]            drop_block,
  output logic [7:0]            drop_length,
  output logic                  ev_gap,
  output logic                  ev_late,
  output logic                  flush_done,
  output logic                  ev_flush
);

  // DESCRIPTOR FIELDS
  logic [3:0][3:0][6:0] slot_flow;
  logic [3:0][3:0][8:0] slot_seq;
  logic [3:0][3:0]      slot_bad;
  logic [3:0][6:0]      head_flow;
  logic [3:0][8:0]      head_next;
  logic [3:0]           head_tracked;
  logic [3:0][4:0]      head_lines;

  always_comb
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        slot_flow[k][s] = head_desc[k][s][23:17];
        slot_seq[k][s]  = head_desc[k][s][16:8];
        slot_bad[k][s]  = head_desc[k][s][7:4] == 4'hF;
      end
      head_flow[k]    = slot_flow[k][0];
      head_next[k]    = slot_seq[k][0] + 9'd1;
      head_tracked[k] = int'(head_flow[k]) < FLOWS;
      head_lines[k]   = head_desc[k][0][7:3] - {4'd0, head_desc[k][0][2:0] == 3'd0};
    end

  // FLUSH
  // Every head is dropped until the queues are empty and the walker is idle. The last cycle
  // clears the expected sequences, after the last release write has gone in.
  logic flushing;
  logic clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      clearing <= 1'b0;
    end else begin
      clearing <= flushing & ~clearing & queues_empty & walker_ready;
      if (flush)
        flushing <= 1'b1;
      else if (clearing)
        flushing <= 1'b0;
    end
  end

  assign flush_done = clearing;

  // HEAD COMPARE
  // The expected sequence of every head's flow is held beside the head, so the loop starts from flops.
  // The flush term comes from a flop beside the valid bit and stays off the compare.
  logic [3:0]      present;
  logic [3:0]      eligible;
  logic [3:0]      droppable;
  logic [3:0]      late;
  logic [3:0][8:0] distance;

  always_comb
    for (int l = 0; l < 4; l++) begin
      distance[l]  = slot_seq[l][0] - head_expected[l];
      present[l]   = head_valid[l][0];
      eligible[l]  = present[l] & ~flushing & ~slot_bad[l][0] & slot_seq[l][0] == head_expected[l];
      late[l]      = present[l] & ~slot_bad[l][0] & distance[l][8];
      droppable[l] = present[l] & (flushing | slot_bad[l][0] | distance[l][8]);
    end

  // ROUND ROBIN PICK
  logic [1:0] last;
  logic [3:0] pick;
  logic       pick_any;

  always_comb begin
    pick     = 4'd0;
    pick_any = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] index;
      index = last + step[1:0];
      if (!pick_any && eligible[index]) begin
        pick[index] = 1'b1;
        pick_any    = 1'b1;
      end
    end
  end

  // GAP TIMER
  // The count holds while fabric_out stalls. The reader then keeps the blocks of released packets,
  // and the missing packet may be refused for room although nothing was lost. It stays at 0
  // during a trunk restart.
  // Once expired, the timer keeps forcing one head after another. Only a normal release, or a
  // moment with no head present, starts a new window, because every head that waited through
  // the whole window waits for a packet that is lost.
  logic [19:0] gap_count;
  logic        gap_expired;
  logic        gap_running;
  logic        force_valid;
  logic [1:0]  force_link;
  logic        heads_changed;
  logic        forced;
  logic        picked;

  assign gap_running = (present != 4'd0) & (eligible == 4'd0);
  assign picked      = pick_any & reader_ready;
  assign forced      = gap_running & gap_expired & force_valid & ~heads_changed & reader_ready &
                       present[force_link] & ~droppable[force_link];

  // RELEASE
  logic [3:0] release_hit;
  logic [8:0] write_seq;
  logic [6:0] release_flow;

  always_comb begin
    release_hit = 4'd0;
    for (int l = 0; l < 4; l++)
      release_hit[l] = (picked & pick[l]) | (forced & force_link == 2'(l));
  end

  always_comb begin
    release_link   = 2'd0;
    release_block  = 8'd0;
    release_length = 8'd0;
    release_lines  = 5'd0;
    release_chain  = 1'b0;
    release_flow   = 7'd0;
    write_seq      = 9'd0;
    for (int l = 0; l < 4; l++) begin
      release_lines  = release_lines  | ({5{release_hit[l]}} & head_lines[l]);
      release_chain  = release_chain  | (release_hit[l] & head_lines[l] >= 5'd2);
      release_flow   = release_flow   | ({7{release_hit[l]}} & head_flow[l]);
      release_link   = release_link   | ({2{release_hit[l]}} & 2'(l));
      release_block  = release_block  | ({8{release_hit[l]}} & head_desc[l][0][31:24]);
      release_length = release_length | ({8{release_hit[l]}} & head_desc[l][0][7:0]);
      write_seq      = write_seq      | ({9{release_hit[l]}} & head_next[l]);
    end
  end

  assign release_valid = release_hit != 4'd0;
  assign forward_hit   = release_hit & head_tracked;

  // EXPECTED SEQUENCE PER FLOW
  // A release is written into the table one cycle later from flops, and the lookups forward
  // both the release of this cycle and the one still waiting to be written.
  logic                  pending_valid;
  logic [6:0]            pending_flow;
  logic [8:0]            pending_seq;
  logic [FLOWS-1:0][8:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_flow  <= '0;
      pending_seq   <= '0;
    end else begin
      pending_valid <= forward_hit != 4'd0;
      if (forward_hit != 4'd0) begin
        pending_flow <= release_flow;
        pending_seq  <= write_seq;
      end
    end
  end

  genvar gf;
  generate
    for (gf = 0; gf < FLOWS; gf++) begin : g_flow
      logic       flow_clk;
      logic [8:0] value;
      // Reset opens the gate so that the flops clear even with no reset edge.
      trk_clock_gate u_gate (
        .clk       (clk),
        .enable    ((pending_valid & pending_flow == 7'(gf)) | clearing | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (flow_clk)
      );
      always_ff @(posedge flow_clk or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else if (clearing)
          value <= '0;
        else
          value <= pending_seq;
      end
      assign expected[gf] = value;
    end
  endgenerate

  // LOOKUPS FOR NEW HEAD SLOTS
  // A descriptor entering the head flops takes its flow's expected sequence with it.
  logic [4:0][6:0] lookup_flow;
  logic [4:0][8:0] lookup_value;

  assign lookup_flow = {staged_flow, cand_flow};

  always_comb
    for (int n = 0; n < 5; n++) begin
      logic hit;
      hit = 1'b0;
      for (int l = 0; l < 4; l++)
        hit = hit | (forward_hit[l] & head_flow[l] == lookup_flow[n]);
      if (hit)
        lookup_value[n] = write_seq;
      else if (pending_valid && pending_flow == lookup_flow[n])
        lookup_value[n] = pending_seq;
      else if (int'(lookup_flow[n]) < FLOWS)
        lookup_value[n] = expected[lookup_flow[n]];
      else
        lookup_value[n] = 9'd0;
    end

  assign cand_expected   = lookup_value[3:0];
  assign staged_expected = lookup_value[4];

  // DROP: ONE LATE OR BAD HEAD A CYCLE, LOWEST LINK FIRST
  always_comb begin
    drop_valid = 1'b0;
    drop_link  = 2'd0;
    for (int l = 3; l >= 0; l--)
      if (droppable[l] && walker_ready) begin
        drop_valid = 1'b1;
        drop_link  = 2'(l);
      end
  end

  assign drop_block  = head_desc[drop_link][0][31:24];
  assign drop_length = head_desc[drop_link][0][7:0];

  always_comb
    for (int l = 0; l < 4; l++)
      pop[l] = release_hit[l] | (drop_valid & drop_link == 2'(l));

  // DESCRIPTORS OF EACH FLOW IN THE TABLE
  // A count and a lower bound of their sequences per flow. A move into the head flops keeps the
  // bound, which then stays a lower bound of what is left. The append is registered first, with
  // no enable, to keep the writer's late grant off the flow decode. A descriptor needs two more
  // cycles to leave the table, so its move never comes before its count.
  logic                  add_taken;
  logic [23:4]           add_desc;
  logic                  add_valid;
  logic [6:0]            add_flow;
  logic [8:0]            add_seq;
  logic [FLOWS-1:0]      table_held;
  logic [FLOWS-1:0][8:0] table_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      add_taken <= 1'b0;
    else
      add_taken <= table_add;
  end

  always_ff @(posedge clk) add_desc <= table_desc[23:4];

  assign add_valid = add_taken & add_desc[7:4] != 4'hF;
  assign add_flow  = add_desc[23:17];
  assign add_seq   = add_desc[16:8];

  // The new descriptor replaces the bound of its flow when it is the first or the earliest.
  logic       add_lower;
  logic [8:0] add_ahead;

  always_comb begin
    add_ahead = 9'd0;
    add_lower = 1'b1;
    if (int'(add_flow) < FLOWS) begin
      add_ahead = table_bound[add_flow] - add_seq;
      add_lower = ~table_held[add_flow] | (add_ahead != 9'd0 & ~add_ahead[8]);
    end
  end

  generate
    for (gf = 0; gf < FLOWS; gf++) begin : g_table
      logic       flow_clk;
      logic       add_hit;
      logic       move_hit;
      logic [7:0] count;
      logic [8:0] bound;

      assign add_hit  = add_valid & add_flow == 7'(gf);
      assign move_hit = table_move & staged_flow == 7'(gf);

      // Reset opens the gate so that the flops clear even with no reset edge.
      trk_clock_gate u_gate (
        .clk       (clk),
        .enable    (add_hit | move_hit | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (flow_clk)
      );
      always_ff @(posedge flow_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
          bound <= '0;
        end else begin
          count <= count + {7'd0, add_hit} - {7'd0, move_hit};
          if (add_hit && add_lower)
            bound <= add_seq;
        end
      end
      assign table_held[gf]  = count != 8'd0;
      assign table_bound[gf] = bound;
    end
  endgenerate

  // FORCED HEAD CANDIDATE, REGISTERED TWICE
  // Only a head whose flow has no earlier sequence among the sixteen flopped descriptors
  // qualifies. A qualified head is also safe when the table holds no earlier descriptor of its
  // flow by the bound. The safe heads go first, then the rest, the smallest distance winning
  // and ties going to the lower link. The qualification is registered before the choice, and
  // a head change in either cycle holds the force back.
  logic [3:0] candidate;
  logic [3:0] qualified;
  logic [3:0] safe;
  logic [3:0] safe_registered;
  logic       best_valid;
  logic [1:0] best_link;
  logic [9:0] best_rank;
  logic       changed_before;

  always_comb
    for (int l = 0; l < 4; l++) begin
      candidate[l] = present[l] & ~droppable[l];
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 4; s++) begin
          logic [8:0] ahead;
          ahead = slot_seq[l][0] - slot_seq[k][s];
          if (k != l && head_valid[k][s] && !slot_bad[k][s] &&
              slot_flow[k][s] == head_flow[l] && ahead != 9'd0 && !ahead[8])
            candidate[l] = 1'b0;
        end
      end
    end

  always_comb
    for (int l = 0; l < 4; l++) begin
      logic [8:0] margin;
      if (head_tracked[l]) begin
        margin  = table_bound[head_flow[l]] - slot_seq[l][0];
        safe[l] = ~table_held[head_flow[l]] | ~margin[8];
      end else begin
        safe[l] = 1'b1;
      end
    end

  always_comb begin
    best_valid = 1'b0;
    best_link  = 2'd0;
    best_rank  = '1;
    for (int l = 0; l < 4; l++) begin
      logic [9:0] rank;
      rank = {~safe_registered[l], distance[l]};
      if (qualified[l] && (!best_valid || rank < best_rank)) begin
        best_valid = 1'b1;
        best_link  = 2'(l);
        best_rank  = rank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last          <= 2'd3;
      gap_count     <= '0;
      gap_expired   <= 1'b0;
      qualified      <= '0;
      safe_registered <= '0;
      force_valid    <= 1'b0;
      force_link     <= '0;
      changed_before <= 1'b0;
      heads_changed  <= 1'b0;
      ev_gap        <= 1'b0;
      ev_late       <= 1'b0;
      ev_flush      <= 1'b0;
    end else begin
      if (picked)
        last <= release_link;
      if (restart_hold) begin
        gap_count   <= '0;
        gap_expired <= 1'b0;
      end else if (picked | present == 4'd0) begin
        gap_count   <= '0;
        gap_expired <= gap_timeout == 20'd0;
      end else if (gap_running & ~gap_hold & ~gap_expired) begin
        gap_count   <= gap_count + 20'd1;
        gap_expired <= gap_count + 20'd1 >= gap_timeout;
      end else begin
        gap_expired <= gap_count >= gap_timeout;
      end
      qualified      <= candidate;
      safe_registered <= safe;
      force_valid    <= best_valid;
      force_link     <= best_link;
      changed_before <= (pop != 4'd0) | (append != 4'd0);
      heads_changed  <= (pop != 4'd0) | (append != 4'd0) | changed_before;
      ev_gap        <= forced;
      ev_late       <= drop_valid & late[drop_link] & ~flushing;
      ev_flush      <= drop_valid & ~slot_bad[drop_link][0] & flushing;
    end
  end

endmodule
