// Egress distributor: flow hash, sequence stamp and link pick for every fabric packet.
module trk_distributor #(
  parameter int FLOWS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fabric_in_valid,
  input  logic             fabric_in_sop,
  input  logic             fabric_in_eop,
  input  logic [3:0]       fabric_in_empty,
  input  logic [127:0]     fabric_in_data,
  output logic             fabric_in_ready,

  input  logic [3:0]       link_enable,
  input  logic [15:0]      hash_salt,
  input  logic [7:0]       link_bias,

  input  logic [3:0]       free_valid,
  input  logic [3:0][4:0]  free_words,

  input  logic             hold,
  input  logic             sequence_clear,
  output logic             idle,

  output logic             dist_valid,
  output logic [1:0]       dist_link,
  output logic [7:0]       dist_addr,
  output logic             dist_sop,
  output logic             dist_eop,
  output logic [3:0]       dist_empty,
  output logic [127:0]     dist_data
);

  localparam int WORD_BITS  = 134;            // sop, eop, empty, data
  localparam int LINK_WORDS = 256;            // store region of one link
  localparam int MAX_WORDS  = 18;             // 276-byte packet
  localparam int MAX_HELD   = 31;

  // INPUT REGISTER AND SKID
  // The head register feeds the stage. A word taken while the head is held goes to the skid,
  // and ready drops for as long as the skid is full. Under the restart hold, ready stays up
  // only while a packet is open at the pin.
  logic [WORD_BITS-1:0] pin_word;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] skid_word;
  logic                 head_valid;
  logic                 skid_valid;
  logic                 take;
  logic                 advance;
  logic                 head_free;
  logic                 head_load;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 pin_open;             // packet's first word taken, last word not yet
  logic                 pin_open_next;
  logic                 head_clk;
  logic                 skid_clk;

  assign pin_word  = {fabric_in_sop, fabric_in_eop, fabric_in_empty, fabric_in_data};
  assign take      = fabric_in_valid & fabric_in_ready;
  assign head_free = ~head_valid | advance;
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = take & ~head_free;
  assign skid_valid_next = ~head_free & (skid_valid | take);
  assign pin_open_next   = take ? ~fabric_in_eop : pin_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      skid_valid      <= 1'b0;
      pin_open        <= 1'b0;
      fabric_in_ready <= 1'b0;
    end else begin
      head_valid      <= ~head_free | skid_valid | take;
      skid_valid      <= skid_valid_next;
      pin_open        <= pin_open_next;
      fabric_in_ready <= ~skid_valid_next & (~hold | pin_open_next);
    end
  end

  trk_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  trk_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= skid_valid ? skid_word : pin_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= pin_word;
  end

  logic         head_sop;
  logic         head_eop;
  logic [3:0]   head_empty;
  logic [127:0] head_data;

  assign {head_sop, head_eop, head_empty, head_data} = head_word;

  // FLOW HASH
  // Key is prio (byte 1 bits 7:6), destination ID (byte 4) and source ID (byte 5).
  logic [17:0] hash_key;
  logic [15:0] hash_mix;
  logic [15:0] hash;
  logic [6:0]  flow;
  logic [1:0]  hashed_link;

  assign hash_key     = {head_data[119:118], head_data[95:88], head_data[87:80]};
  assign hash_mix     = hash_key[15:0] ^ {hash_key[17:16], 14'b0} ^ hash_salt;
  assign hash         = hash_mix ^ (hash_mix << 5) ^ (hash_mix >> 7);
  assign flow         = 7'((24'(hash) * 24'(FLOWS)) >> 16);
  assign hashed_link  = hash[1:0];

  // SEQUENCE TABLE
  logic                  stamp;
  logic [FLOWS-1:0]      flow_select;
  logic [FLOWS-1:0][8:0] sequence_table;
  logic [8:0]            flow_sequence;
  logic [FLOWS-1:0]      table_clk;

  assign stamp = advance & head_sop;

  always_comb begin
    flow_sequence = '0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_select[f] = (flow == 7'(f));
      flow_sequence |= {9{flow_select[f]}} & sequence_table[f];
    end
  end

  // The gate opens during reset, so the entries clear without a reset edge.
  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    trk_clock_gate u_gate (
      .clk       (clk),
      .enable    ((stamp & flow_select[f]) | sequence_clear | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (table_clk[f])
    );

    logic [8:0] entry;

    always_ff @(posedge table_clk[f] or negedge rst_n) begin
      if (!rst_n)              entry <= '0;
      else if (sequence_clear) entry <= '0;
      else                     entry <= flow_sequence + 9'd1;
    end

    assign sequence_table[f] = entry;
  end

  // LINK STATE
  logic [3:0][8:0] backlog;                   // words held, 0 to 256
  logic [3:0][4:0] held;                      // packets held, 0 to 31
  logic [3:0][7:0] write_pointer;
  logic [1:0]      current_link;              // link of the packet in progress

  // RESTART HOLD
  // Once every stamped packet has left the stage under hold, no packet is stamped until the
  // hold ends. A first word already taken then waits in the head register, so the sequence
  // clear never meets a stamp and a responder never waits for a link to qualify.
  logic in_packet;                            // stamped packet whose last word has not left
  logic in_packet_next;
  logic quiet;

  assign in_packet_next = advance ? ~head_eop : in_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      quiet     <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      quiet     <= hold & (quiet | ~in_packet_next);
    end
  end

  assign idle = quiet & ~dist_valid;

  // ELIGIBILITY
  logic [3:0] qualify;
  logic       link_found;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      qualify[l] = link_enable[l] && held[l] != 5'(MAX_HELD) &&
                   backlog[l] <= 9'(LINK_WORDS - MAX_WORDS);
    end
  end

  assign link_found = |qualify;
  assign advance    = head_valid & (~head_sop | (link_found & ~quiet));

  // COST COMPARISON
  // Every pair is compared three ways from the registered backlog, once unbiased and once with
  // either side as the hashed link, so the hash only selects among finished results.
  logic [3:0][9:0] biased_sum;                // backlog + bias
  logic [3:0][3:0] plain_le;                  // [a][b], a < b: backlog a <= backlog b
  logic [3:0][3:0] first_biased_le;           // a hashed: backlog a - bias <= backlog b
  logic [3:0][3:0] second_biased_le;          // b hashed: backlog a <= backlog b - bias

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      biased_sum[l] = {1'b0, backlog[l]} + {2'b0, link_bias};
    end
    plain_le         = '0;
    first_biased_le  = '0;
    second_biased_le = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        plain_le[a][b]         = backlog[a] <= backlog[b];
        first_biased_le[a][b]  = {1'b0, backlog[a]} <= biased_sum[b];
        second_biased_le[a][b] = biased_sum[a] <= {1'b0, backlog[b]};
      end
    end
  end

  // LINK PICK
  // One candidate winner per possible hashed link, ties to the lower link.
  logic [3:0][3:0][3:0] pair_le;              // [hashed link][a][b], a < b: cost a <= cost b
  logic [3:0][3:0]      candidate;            // [hashed link][link]
  logic [3:0]           pick;
  logic [1:0]           pick_link;

  always_comb begin
    pair_le = '0;
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (j == a)      pair_le[j][a][b] = first_biased_le[a][b];
          else if (j == b) pair_le[j][a][b] = second_biased_le[a][b];
          else             pair_le[j][a][b] = plain_le[a][b];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < 4; l++) begin
        candidate[j][l] = qualify[l];
        for (int m = 0; m < 4; m++) begin
          if (m > l) candidate[j][l] &= ~qualify[m] |  pair_le[j][l][m];
          if (m < l) candidate[j][l] &= ~qualify[m] | ~pair_le[j][m][l];
        end
      end
    end
  end

  assign pick      = candidate[hashed_link];
  assign pick_link = {pick[3] | pick[2], pick[3] | pick[1]};

  // WORD ROUTING
  logic [1:0] word_link;
  logic [3:0] word_to;

  assign word_link = head_sop ? pick_link : current_link;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      word_to[l] = advance && word_link == 2'(l);
    end
  end

  // BACKLOG, PACKETS AND WRITE POINTERS
  // Both outcomes are formed from the registers, and the late pick only selects between them.
  logic [3:0][8:0] backlog_freed;
  logic [3:0][8:0] backlog_grown;
  logic [3:0][4:0] held_freed;
  logic [3:0][4:0] held_grown;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      backlog_freed[l] = backlog[l] - (free_valid[l] ? {4'b0, free_words[l]} : 9'd0);
      backlog_grown[l] = backlog_freed[l] + 9'd1;
      held_freed[l]    = held[l] - 5'(free_valid[l]);
      held_grown[l]    = held_freed[l] + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog       <= '0;
      held          <= '0;
      write_pointer <= '0;
      current_link  <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        backlog[l] <= word_to[l] ? backlog_grown[l] : backlog_freed[l];
        held[l]    <= (stamp & pick[l]) ? held_grown[l] : held_freed[l];
        if (word_to[l]) write_pointer[l] <= write_pointer[l] + 8'd1;
      end
      if (stamp) current_link <= pick_link;
    end
  end

  // STAMP AND OUTPUT REGISTER
  logic [127:0] stamped_data;

  always_comb begin
    stamped_data = head_data;
    if (head_sop) stamped_data[111:96] = {flow, flow_sequence};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dist_valid <= 1'b0;
    else        dist_valid <= advance;
  end

  always_ff @(posedge clk) begin
    dist_link  <= word_link;
    dist_addr  <= write_pointer[word_link];
    dist_sop   <= head_sop;
    dist_eop   <= head_eop;
    dist_empty <= head_empty;
    dist_data  <= stamped_data;
  end

endmodule
