// Resequencer: reorder buffer, descriptor queues, release loop and egress reader of the ingress side.
module trk_resequencer #(
  parameter int FLOWS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           rxw_valid,
  input  logic [3:0][31:0]     rxw_data,
  input  logic [3:0]           rxw_first,
  input  logic [3:0]           rxw_end,
  input  logic [3:0]           rxw_good,
  output logic [3:0]           room,
  output logic                 fabric_out_valid,
  input  logic                 fabric_out_ready,
  output logic                 fabric_out_sop,
  output logic                 fabric_out_eop,
  output logic [3:0]           fabric_out_empty,
  output logic [127:0]         fabric_out_data,
  input  logic [19:0]          gap_timeout,
  input  logic                 restart_hold,
  input  logic                 flush,
  output logic                 flush_done,
  output logic                 out_idle,
  output logic                 ev_gap,
  output logic                 ev_late,
  output logic                 ev_out_packet,
  output logic [2:0]           ev_flush
);

  // RESTART HOLD
  // Registered here, beside the assemblers, because it comes from across the die.
  logic hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold <= 1'b0;
    else
      hold <= restart_hold;
  end

  // LINE ASSEMBLERS
  logic [3:0]          spare_valid;
  logic [3:0][7:0]     spare_block;
  logic [3:0]          spare_take;
  logic [3:0]          grant;
  logic [3:0]          cand_valid;
  logic [3:0]          cand_end;
  logic [3:0]          cand_urgent;
  logic [3:0][6:0]     cand_flow;
  logic [3:0][8:0]     cand_seq;
  logic [3:0][127:0]   cand_data;
  logic [3:0][8:0]     cand_addr;
  logic [3:0]          cand_write;
  logic [3:0]          cand_link;
  logic [3:0][7:0]     cand_link_block;
  logic [3:0]          cand_desc;
  logic [3:0][31:0]    cand_desc_data;
  logic [3:0][1:0]     open_packets;
  logic [3:0][3:0]     open_blocks;
  logic [3:0]          assembler_flush;

  genvar gl;
  generate
    for (gl = 0; gl < 4; gl++) begin : g_assembler
      trk_line_assembler u_assembler (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .in_valid        (rxw_valid[gl]),
        .in_data         (rxw_data[gl]),
        .in_first        (rxw_first[gl]),
        .in_end          (rxw_end[gl]),
        .in_good         (rxw_good[gl]),
        .discard         (hold),
        .spare_valid     (spare_valid[gl]),
        .spare_block     (spare_block[gl]),
        .grant           (grant[gl]),
        .cand_valid      (cand_valid[gl]),
        .cand_end        (cand_end[gl]),
        .cand_urgent     (cand_urgent[gl]),
        .cand_flow       (cand_flow[gl]),
        .cand_seq        (cand_seq[gl]),
        .cand_data       (cand_data[gl]),
        .cand_addr       (cand_addr[gl]),
        .cand_write      (cand_write[gl]),
        .cand_link       (cand_link[gl]),
        .cand_link_block (cand_link_block[gl]),
        .cand_desc       (cand_desc[gl]),
        .cand_desc_data  (cand_desc_data[gl]),
        .spare_take      (spare_take[gl]),
        .open_packets    (open_packets[gl]),
        .open_blocks     (open_blocks[gl]),
        .ev_flush        (assembler_flush[gl])
      );
    end
  endgenerate

  // BANK PORT A WRITER
  logic         bank_we;
  logic [8:0]   bank_write_addr;
  logic [127:0] bank_wdata;
  logic         link_we;
  logic [7:0]   link_write_addr;
  logic [7:0]   link_wdata;
  logic [1:0]   desc_link;
  logic [31:0]  desc_data;

  trk_line_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .cand_valid      (cand_valid),
    .cand_end        (cand_end),
    .cand_urgent     (cand_urgent),
    .cand_flow       (cand_flow),
    .cand_seq        (cand_seq),
    .cand_data       (cand_data),
    .cand_addr       (cand_addr),
    .cand_write      (cand_write),
    .cand_link       (cand_link),
    .cand_link_block (cand_link_block),
    .cand_desc_data  (cand_desc_data),
    .grant           (grant),
    .bank_we         (bank_we),
    .bank_addr       (bank_write_addr),
    .bank_wdata      (bank_wdata),
    .link_we         (link_we),
    .link_addr       (link_write_addr),
    .link_data       (link_wdata),
    .desc_link       (desc_link),
    .desc_data       (desc_data)
  );

  // DESCRIPTOR QUEUES
  logic [3:0]            pop;
  logic [3:0][3:0]       head_valid;
  logic [3:0][3:0][31:0] head_desc;
  logic [3:0][6:0]       queued;
  logic [3:0]            append;
  logic [3:0][8:0]       head_expected;
  logic [3:0][8:0]       cand_expected;
  logic [6:0]            staged_flow;
  logic [8:0]            staged_expected;
  logic [3:0]            forward_hit;
  logic                  table_add;
  logic                  table_move;
  logic                  table_a_en;
  logic [7:0]            table_a_addr;
  logic [31:0]           table_a_wdata;
  logic                  table_b_en;
  logic [7:0]            table_b_addr;
  logic [31:0]           table_b_rdata;

  trk_descriptor_queues u_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .desc_link     (desc_link),
    .desc_data     (desc_data),
    .new_valid     (grant & cand_desc),
    .new_desc      (cand_desc_data),
    .desc_expected (cand_expected),
    .pop           (pop),
    .forward_hit   (forward_hit),
    .head_valid    (head_valid),
    .head_desc     (head_desc),
    .head_expected (head_expected),
    .staged_flow   (staged_flow),
    .staged_expected (staged_expected),
    .queued        (queued),
    .append        (append),
    .table_add     (table_add),
    .table_move    (table_move),
    .table_a_en    (table_a_en),
    .table_a_addr  (table_a_addr),
    .table_a_wdata (table_a_wdata),
    .table_b_en    (table_b_en),
    .table_b_addr  (table_b_addr),
    .table_b_rdata (table_b_rdata)
  );

  // RELEASE LOOP
  logic        reader_ready;
  logic        reader_stalled;
  logic        walker_ready;
  logic        release_valid;
  logic [1:0]  release_link;
  logic [7:0]  release_block;
  logic [7:0]  release_length;
  logic [4:0]  release_lines;
  logic        release_chain;
  logic        drop_valid;
  logic [1:0]  drop_link;
  logic [7:0]  drop_block;
  logic [7:0]  drop_length;
  logic        queues_empty;
  logic        loop_flush;

  assign queues_empty = queued == '0;

  trk_release_loop #(.FLOWS(FLOWS)) u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_desc     (head_desc),
    .head_expected (head_expected),
    .append        (append),
    .cand_flow     (cand_flow),
    .staged_flow   (staged_flow),
    .table_add     (table_add),
    .table_desc    (desc_data),
    .table_move    (table_move),
    .reader_ready  (reader_ready),
    .walker_ready  (walker_ready),
    .gap_hold      (reader_stalled),
    .gap_timeout   (gap_timeout),
    .restart_hold  (hold),
    .flush         (flush),
    .queues_empty  (queues_empty),
    .pop           (pop),
    .forward_hit   (forward_hit),
    .cand_expected (cand_expected),
    .staged_expected (staged_expected),
    .release_valid (release_valid),
    .release_link  (release_link),
    .release_block  (release_block),
    .release_length (release_length),
    .release_lines  (release_lines),
    .release_chain  (release_chain),
    .drop_valid    (drop_valid),
    .drop_link     (drop_link),
    .drop_block    (drop_block),
    .drop_length   (drop_length),
    .ev_gap        (ev_gap),
    .ev_late       (ev_late),
    .flush_done    (flush_done),
    .ev_flush      (loop_flush)
  );

  // FLUSH COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ev_flush <= '0;
    else
      ev_flush <= 3'(loop_flush) + 3'(assembler_flush[0]) + 3'(assembler_flush[1]) +
                  3'(assembler_flush[2]) + 3'(assembler_flush[3]);
  end

  // BUFFER MANAGER
  logic        reader_link_read;
  logic [7:0]  reader_link_addr;
  logic [7:0]  link_rdata;
  logic        reader_free;
  logic [7:0]  reader_free_block;
  logic [1:0]  reader_free_link;
  logic        push_full;
  logic        free_a_en;
  logic [7:0]  free_a_addr;
  logic [15:0] free_a_wdata;
  logic [15:0] free_a_mask;
  logic        free_b_en;
  logic        free_b_we;
  logic [7:0]  free_b_addr;
  logic [15:0] free_b_wdata;
  logic [15:0] free_b_mask;
  logic [15:0] free_b_rdata;

  trk_buffer_manager u_buffers (
    .clk               (clk),
    .rst_n             (rst_n),
    .spare_valid       (spare_valid),
    .spare_block       (spare_block),
    .spare_take        (spare_take),
    .open_packets      (open_packets),
    .open_blocks       (open_blocks),
    .queued            (queued),
    .room              (room),
    .link_we           (link_we),
    .link_addr         (link_write_addr),
    .link_data         (link_wdata),
    .link_grant        (grant),
    .link_cand         (cand_link),
    .link_cand_block   (cand_link_block),
    .reader_link_read  (reader_link_read),
    .reader_link_addr  (reader_link_addr),
    .link_rdata        (link_rdata),
    .reader_free       (reader_free),
    .reader_free_block (reader_free_block),
    .reader_free_link  (reader_free_link),
    .push_full         (push_full),
    .drop_valid        (drop_valid),
    .drop_block        (drop_block),
    .drop_length       (drop_length),
    .drop_link         (drop_link),
    .walker_ready      (walker_ready),
    .free_a_en         (free_a_en),
    .free_a_addr       (free_a_addr),
    .free_a_wdata      (free_a_wdata),
    .free_a_mask       (free_a_mask),
    .free_b_en         (free_b_en),
    .free_b_we         (free_b_we),
    .free_b_addr       (free_b_addr),
    .free_b_wdata      (free_b_wdata),
    .free_b_mask       (free_b_mask),
    .free_b_rdata      (free_b_rdata)
  );

  // EGRESS READER
  logic         bank_re;
  logic [8:0]   bank_read_addr;
  logic [127:0] bank_rdata;

  trk_egress_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .release_valid    (release_valid),
    .release_link     (release_link),
    .release_block    (release_block),
    .release_length   (release_length),
    .release_lines    (release_lines),
    .release_chain    (release_chain),
    .reader_ready     (reader_ready),
    .bank_en          (bank_re),
    .bank_addr        (bank_read_addr),
    .bank_rdata       (bank_rdata),
    .link_read        (reader_link_read),
    .link_addr        (reader_link_addr),
    .link_rdata       (link_rdata),
    .free_valid       (reader_free),
    .free_block       (reader_free_block),
    .free_link        (reader_free_link),
    .push_full        (push_full),
    .fabric_out_valid (fabric_out_valid),
    .fabric_out_ready (fabric_out_ready),
    .fabric_out_sop   (fabric_out_sop),
    .fabric_out_eop   (fabric_out_eop),
    .fabric_out_empty (fabric_out_empty),
    .fabric_out_data  (fabric_out_data),
    .ev_out_packet    (ev_out_packet),
    .out_stalled      (reader_stalled),
    .idle             (out_idle)
  );

  // MEMORIES
  // Port A of every macro only writes, so its read data is left open.
  logic [3:0][31:0] bank_a_unused;
  logic [31:0]      table_a_unused;
  logic [15:0]      free_a_unused;

  trk_ram_2p_512x32 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (bank_we),
    .a_we    (1'b1),
    .a_addr  (bank_write_addr),
    .a_wdata (bank_wdata[127:96]),
    .a_rdata (bank_a_unused[0]),
    .b_en    (bank_re),
    .b_we    (1'b0),
    .b_addr  (bank_read_addr),
    .b_wdata (32'd0),
    .b_rdata (bank_rdata[127:96])
  );

  trk_ram_2p_512x32 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (bank_we),
    .a_we    (1'b1),
    .a_addr  (bank_write_addr),
    .a_wdata (bank_wdata[95:64]),
    .a_rdata (bank_a_unused[1]),
    .b_en    (bank_re),
    .b_we    (1'b0),
    .b_addr  (bank_read_addr),
    .b_wdata (32'd0),
    .b_rdata (bank_rdata[95:64])
  );

  trk_ram_2p_512x32 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (bank_we),
    .a_we    (1'b1),
    .a_addr  (bank_write_addr),
    .a_wdata (bank_wdata[63:32]),
    .a_rdata (bank_a_unused[2]),
    .b_en    (bank_re),
    .b_we    (1'b0),
    .b_addr  (bank_read_addr),
    .b_wdata (32'd0),
    .b_rdata (bank_rdata[63:32])
  );

  trk_ram_2p_512x32 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (bank_we),
    .a_we    (1'b1),
    .a_addr  (bank_write_addr),
    .a_wdata (bank_wdata[31:0]),
    .a_rdata (bank_a_unused[3]),
    .b_en    (bank_re),
    .b_we    (1'b0),
    .b_addr  (bank_read_addr),
    .b_wdata (32'd0),
    .b_rdata (bank_rdata[31:0])
  );

  trk_ram_2p_256x32 u_desc (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (table_a_en),
    .a_we    (1'b1),
    .a_addr  (table_a_addr),
    .a_wdata (table_a_wdata),
    .a_rdata (table_a_unused),
    .b_en    (table_b_en),
    .b_we    (1'b0),
    .b_addr  (table_b_addr),
    .b_wdata (32'd0),
    .b_rdata (table_b_rdata)
  );

  trk_ram_2p_256x16 u_free (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (free_a_en),
    .a_we    (1'b1),
    .a_addr  (free_a_addr),
    .a_wdata (free_a_wdata),
    .a_mask  (free_a_mask),
    .a_rdata (free_a_unused),
    .b_en    (free_b_en),
    .b_we    (free_b_we),
    .b_addr  (free_b_addr),
    .b_wdata (free_b_wdata),
    .b_mask  (free_b_mask),
    .b_rdata (free_b_rdata)
  );

endmodule
