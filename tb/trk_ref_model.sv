`timescale 1ns/1ps

package trk_ref_model;
  import trk_bench_pkg::*;

  typedef enum int {REG_RESERVED, REG_CONSTANT, REG_READ_WRITE, REG_FLOW_COUNT, REG_RESTART, REG_STATUS,
                    REG_COUNTER} reg_kind_t;
  typedef enum int {PKT_OFFERED, PKT_IN_FLIGHT, PKT_DELIVERED, PKT_DROPPED, PKT_WRITTEN_OFF} packet_state_t;
  typedef enum int {ORDER_STRICT, ORDER_LOSSY} order_mode_t;

  // REGISTER MAP
  function automatic reg_kind_t register_kind(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == REG_ID)
      return REG_CONSTANT;
    if (word inside {REG_LINK_ENABLE, REG_HASH_SALT, REG_ACK_TIMEOUT, REG_GAP_TIMEOUT, REG_LINK_BIAS})
      return REG_READ_WRITE;
    if (word == REG_FLOWS)
      return REG_FLOW_COUNT;
    if (word == REG_RESTART_STATUS)
      return REG_RESTART;
    if (word >= 12'h040 && word <= 12'h04C)
      return REG_STATUS;
    if (word >= 12'h080 && word <= REG_RESTART_TIMEOUTS)
      return REG_COUNTER;
    return REG_RESERVED;
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID:             return ID_VALUE;
      REG_RESTART_STATUS: return RESTART_STATUS_RESET;
      REG_ACK_TIMEOUT:    return 32'h0000_0800;
      REG_GAP_TIMEOUT:    return 32'h0000_4000;
      REG_LINK_BIAS:      return 32'h0000_0010;
      default:            return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_LINK_ENABLE: return 32'h0000_000F;
      REG_HASH_SALT:   return 32'h0000_FFFF;
      REG_ACK_TIMEOUT: return 32'h0000_FFFF;
      REG_GAP_TIMEOUT: return 32'h000F_FFFF;
      REG_LINK_BIAS:   return 32'h0000_00FF;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] apply_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strobes, input logic [31:0] mask);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        merged[8*b +: 8] = data[8*b +: 8];
    return merged & mask;
  endfunction

  // PACKET RECORD
  class trk_record;
    trk_packet     packet;
    int            flow;
    int            seq_number;
    packet_state_t state;
    bit            direct;
    bit            expect_drop;
    bit            may_deliver;   // written off at a restart, but already on its way out
    longint        out_cycle;

    function new(trk_packet source);
      packet = source;
      flow = 0;
      seq_number = 0;
      state = PKT_OFFERED;
      direct = 0;
      expect_drop = 0;
      may_deliver = 0;
      out_cycle = -1;
    endfunction
  endclass

  // REFERENCE MODEL
  class trk_reference;
    int           flows;
    logic [15:0]  salt;
    int           transmit_sequence[128];
    int           receive_next[128];
    trk_record    records[int];
    trk_record    out_log[$];
    int           next_id;
    int           next_order;
    order_mode_t  mode;
    bit           restart_open;   // old packets may still leave until the first new one does
    int           skipped;
    int           out_packets;

    function new();
      flows = 64;
      salt = '0;
      next_id = 1;
      next_order = 0;
      mode = ORDER_STRICT;
      skipped = 0;
      out_packets = 0;
      reset_sequences();
    endfunction

    function void reset_sequences();
      for (int f = 0; f < 128; f++) begin
        transmit_sequence[f] = 0;
        receive_next[f] = 0;
      end
    endfunction

    // PACKET BUILDING
    function trk_packet make_packet(input logic [1:0] prio, input logic [7:0] destination,
                                    input logic [7:0] source, input int length);
      trk_packet packet;
      packet = new();
      packet.id = next_id;
      next_id = (next_id % 65535) + 1;
      packet.data.push_back(8'h00);
      packet.data.push_back({prio, 2'b00, 4'($urandom_range(15))});
      packet.data.push_back(8'h00);
      packet.data.push_back(8'h00);
      packet.data.push_back(destination);
      packet.data.push_back(source);
      packet.data.push_back(packet.id[15:8]);
      packet.data.push_back(packet.id[7:0]);
      for (int i = 8; i < length; i++)
        packet.data.push_back(8'($urandom()));
      return packet;
    endfunction

    static function int packet_id(input byte unsigned data[$]);
      if (data.size() < 8)
        return -1;
      return {data[6], data[7]};
    endfunction

    function int flow_of_packet(input trk_packet packet);
      return int'(flow_of(packet.data[1][7:6], packet.data[4], packet.data[5], salt, flows));
    endfunction

    // EGRESS SIDE
    function void fabric_accept(input trk_packet packet, input longint cycle);
      trk_record record;
      record = new(packet);
      record.flow = flow_of_packet(packet);
      record.seq_number = transmit_sequence[record.flow];
      transmit_sequence[record.flow] = (transmit_sequence[record.flow] + 1) % 512;
      record.state = PKT_IN_FLIGHT;
      packet.order = next_order++;
      packet.accept_cycle = cycle;
      if (records.exists(packet.id))
        bench_error($sformatf("packet id %0d reused", packet.id));
      records[packet.id] = record;
    endfunction

    // A packet the bench drives into a link with its own trunk tag
    function void direct_packet(input trk_packet packet, input int flow, input int seq_number,
                                input bit expect_drop);
      trk_record record;
      record = new(packet);
      record.flow = flow;
      record.seq_number = seq_number;
      record.direct = 1;
      record.expect_drop = expect_drop;
      record.state = PKT_IN_FLIGHT;
      packet.data[2] = {flow[6:0], seq_number[8]};
      packet.data[3] = seq_number[7:0];
      records[packet.id] = record;
    endfunction

    // Packet taken off a link by the partner: checks the trunk tag and the content
    function trk_record link_packet(input trk_packet packet);
      trk_record   record;
      int          id;
      logic [15:0] expected_tag;
      id = packet_id(packet.data);
      if (!records.exists(id) || records[id].direct) begin
        bench_error($sformatf("link %0d carried unknown packet id %0d", packet.link, id));
        return null;
      end
      record = records[id];
      packet.id = id;
      packet.order = record.packet.order;
      expected_tag = {record.flow[6:0], record.seq_number[8:0]};
      if (packet.data.size() != record.packet.data.size()) begin
        bench_error($sformatf("link %0d packet %0d length %0d, sent %0d", packet.link, id,
                              packet.data.size(), record.packet.data.size()));
        return record;
      end
      if (packet.tag() != expected_tag)
        bench_error($sformatf("link %0d packet %0d trunk tag %h, model %h (flow %0d seq %0d)", packet.link,
                              id, packet.tag(), expected_tag, record.flow, record.seq_number));
      if (packet.data[0][2:0] != 3'b000)
        bench_error($sformatf("link %0d packet %0d reserved bits %b", packet.link, id, packet.data[0][2:0]));
      for (int i = 1; i < packet.data.size(); i++)
        if (i != 2 && i != 3 && packet.data[i] != record.packet.data[i]) begin
          bench_error($sformatf("link %0d packet %0d byte %0d is %h, sent %h", packet.link, id, i,
                                packet.data[i], record.packet.data[i]));
          break;
        end
      return record;
    endfunction

    // INGRESS SIDE
    function trk_record fabric_out(input byte unsigned data[$], input longint cycle);
      trk_record record;
      int        id;
      int        distance;
      id = packet_id(data);
      out_packets++;
      if (!records.exists(id)) begin
        bench_error($sformatf("fabric_out delivered unknown packet id %0d", id));
        return null;
      end
      record = records[id];
      if (record.state == PKT_DELIVERED) begin
        bench_error($sformatf("fabric_out delivered packet %0d twice", id));
        return record;
      end
      if (data.size() != record.packet.data.size())
        bench_error($sformatf("fabric_out packet %0d length %0d, sent %0d", id, data.size(),
                              record.packet.data.size()));
      else
        for (int i = 0; i < data.size(); i++)
          if (data[i] != ((i == 0 || i == 2 || i == 3) ? 8'h00 : record.packet.data[i])) begin
            bench_error($sformatf("fabric_out packet %0d byte %0d is %h", id, i, data[i]));
            break;
          end

      // Its sequence belongs to the time before the restart, so the flow's expected one stays
      if (record.state == PKT_WRITTEN_OFF) begin
        if (record.may_deliver)
          $display("packet %0d, on fabric_out as the restart began, was delivered", id);
        else if (restart_open)
          $display("packet %0d (flow %0d seq %0d), picked before the restart's flush, was delivered", id,
                   record.flow, record.seq_number);
        else
          bench_error($sformatf("fabric_out delivered packet %0d (flow %0d seq %0d) that was written off", id,
                                record.flow, record.seq_number));
        record.state = PKT_DELIVERED;
        record.out_cycle = cycle;
        out_log.push_back(record);
        return record;
      end
      restart_open = 1'b0;
      if (record.expect_drop)
        bench_error($sformatf("late packet %0d (flow %0d seq %0d) was released", id, record.flow, record.seq_number));

      distance = (record.seq_number - receive_next[record.flow]) & 511;
      if (distance != 0) begin
        if (mode == ORDER_STRICT || distance >= 256)
          bench_error($sformatf("flow %0d released seq %0d, expected seq %0d (packet %0d)", record.flow,
                                record.seq_number, receive_next[record.flow], id));
        else begin
          skipped += distance;
          $display("flow %0d skipped seq %0d to %0d at cycle %0d", record.flow, receive_next[record.flow],
                   (record.seq_number + 511) % 512, cycle);
        end
      end
      receive_next[record.flow] = (record.seq_number + 1) % 512;
      record.state = PKT_DELIVERED;
      record.out_cycle = cycle;
      out_log.push_back(record);
      return record;
    endfunction

    // BOOKKEEPING
    function int pending();
      int count;
      count = 0;
      foreach (records[id])
        if (records[id].state == PKT_IN_FLIGHT && !records[id].expect_drop)
          count++;
      return count;
    endfunction

    function void write_off_pending();
      foreach (records[id])
        if (records[id].state == PKT_IN_FLIGHT)
          records[id].state = PKT_WRITTEN_OFF;
    endfunction

    // A trunk restart ends everything stamped before it, except a packet already on fabric_out
    function void write_off_at_restart(input int leaving_id);
      foreach (records[id])
        if (records[id].state == PKT_IN_FLIGHT) begin
          records[id].state = PKT_WRITTEN_OFF;
          records[id].may_deliver = (id == leaving_id);
        end
      restart_open = 1'b1;
      reset_sequences();
    endfunction

    // Lost packets of a lossy run leave the flow's expected seq_number behind
    function void resolve_lost();
      foreach (records[id])
        if (records[id].state == PKT_IN_FLIGHT && !records[id].expect_drop)
          records[id].state = PKT_WRITTEN_OFF;
    endfunction

    function int count_state(input packet_state_t state);
      int count;
      count = 0;
      foreach (records[id])
        if (records[id].state == state)
          count++;
      return count;
    endfunction
  endclass

endpackage
