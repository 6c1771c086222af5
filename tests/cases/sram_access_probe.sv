// Counts SRAM accesses and port transfers of a bench run, for the power record.
module sram_access_probe;

  // COUNTS
  longint cycles;
  longint store_write [4];
  longint store_read  [4];
  longint bank_write  [4];
  longint bank_read   [4];
  longint desc_write;
  longint desc_read;
  longint free_write;
  longint free_read;
  longint fabric_in_words;
  longint fabric_out_words;
  longint link_tx_words [4];
  longint link_tx_symbols [4];
  longint link_rx_words [4];

  initial begin
    cycles = 0;
    desc_write = 0;
    desc_read = 0;
    free_write = 0;
    free_read = 0;
    fabric_in_words = 0;
    fabric_out_words = 0;
    for (int index = 0; index < 4; index++) begin
      store_write[index] = 0;
      store_read[index] = 0;
      bank_write[index] = 0;
      bank_read[index] = 0;
      link_tx_words[index] = 0;
      link_tx_symbols[index] = 0;
      link_rx_words[index] = 0;
    end
  end

  // MACRO PINS AND PORTS
  always @(posedge srio_trunk_tb.dut.clk) begin
    cycles <= cycles + 1;
    store_write[0] <= store_write[0] + (srio_trunk_tb.dut.u_store.u_ram0.write_enable === 1'b1);
    store_write[1] <= store_write[1] + (srio_trunk_tb.dut.u_store.u_ram1.write_enable === 1'b1);
    store_write[2] <= store_write[2] + (srio_trunk_tb.dut.u_store.u_ram2.write_enable === 1'b1);
    store_write[3] <= store_write[3] + (srio_trunk_tb.dut.u_store.u_ram3.write_enable === 1'b1);
    store_read[0] <= store_read[0] + (srio_trunk_tb.dut.u_store.u_ram0.read_enable === 1'b1);
    store_read[1] <= store_read[1] + (srio_trunk_tb.dut.u_store.u_ram1.read_enable === 1'b1);
    store_read[2] <= store_read[2] + (srio_trunk_tb.dut.u_store.u_ram2.read_enable === 1'b1);
    store_read[3] <= store_read[3] + (srio_trunk_tb.dut.u_store.u_ram3.read_enable === 1'b1);
    bank_write[0] <= bank_write[0] + (srio_trunk_tb.dut.u_reseq.u_bank0.a_wen === 1'b1);
    bank_write[1] <= bank_write[1] + (srio_trunk_tb.dut.u_reseq.u_bank1.a_wen === 1'b1);
    bank_write[2] <= bank_write[2] + (srio_trunk_tb.dut.u_reseq.u_bank2.a_wen === 1'b1);
    bank_write[3] <= bank_write[3] + (srio_trunk_tb.dut.u_reseq.u_bank3.a_wen === 1'b1);
    bank_read[0] <= bank_read[0] + (srio_trunk_tb.dut.u_reseq.u_bank0.b_ren === 1'b1);
    bank_read[1] <= bank_read[1] + (srio_trunk_tb.dut.u_reseq.u_bank1.b_ren === 1'b1);
    bank_read[2] <= bank_read[2] + (srio_trunk_tb.dut.u_reseq.u_bank2.b_ren === 1'b1);
    bank_read[3] <= bank_read[3] + (srio_trunk_tb.dut.u_reseq.u_bank3.b_ren === 1'b1);
    desc_write <= desc_write + (srio_trunk_tb.dut.u_reseq.u_desc.a_wen === 1'b1);
    desc_read <= desc_read + (srio_trunk_tb.dut.u_reseq.u_desc.b_ren === 1'b1);
    free_write <= free_write + (srio_trunk_tb.dut.u_reseq.u_free.a_wen === 1'b1) +
                  (srio_trunk_tb.dut.u_reseq.u_free.b_wen === 1'b1);
    free_read <= free_read + (srio_trunk_tb.dut.u_reseq.u_free.a_ren === 1'b1) +
                 (srio_trunk_tb.dut.u_reseq.u_free.b_ren === 1'b1);
    fabric_in_words <= fabric_in_words + (srio_trunk_tb.dut.fabric_in_valid === 1'b1 &&
                                          srio_trunk_tb.dut.fabric_in_ready === 1'b1);
    fabric_out_words <= fabric_out_words + (srio_trunk_tb.dut.fabric_out_valid === 1'b1 &&
                                            srio_trunk_tb.dut.fabric_out_ready === 1'b1);
  end

  // LINK PORTS
  // A transmitted word whose character 0 is a control character is a symbol.
  always @(posedge srio_trunk_tb.dut.clk) begin
    if (srio_trunk_tb.dut.link0_tx_valid === 1'b1 && srio_trunk_tb.dut.link0_tx_ready === 1'b1) begin
      if (srio_trunk_tb.dut.link0_tx_k[3] === 1'b1)
        link_tx_symbols[0] <= link_tx_symbols[0] + 1;
      else
        link_tx_words[0] <= link_tx_words[0] + 1;
    end
    if (srio_trunk_tb.dut.link1_tx_valid === 1'b1 && srio_trunk_tb.dut.link1_tx_ready === 1'b1) begin
      if (srio_trunk_tb.dut.link1_tx_k[3] === 1'b1)
        link_tx_symbols[1] <= link_tx_symbols[1] + 1;
      else
        link_tx_words[1] <= link_tx_words[1] + 1;
    end
    if (srio_trunk_tb.dut.link2_tx_valid === 1'b1 && srio_trunk_tb.dut.link2_tx_ready === 1'b1) begin
      if (srio_trunk_tb.dut.link2_tx_k[3] === 1'b1)
        link_tx_symbols[2] <= link_tx_symbols[2] + 1;
      else
        link_tx_words[2] <= link_tx_words[2] + 1;
    end
    if (srio_trunk_tb.dut.link3_tx_valid === 1'b1 && srio_trunk_tb.dut.link3_tx_ready === 1'b1) begin
      if (srio_trunk_tb.dut.link3_tx_k[3] === 1'b1)
        link_tx_symbols[3] <= link_tx_symbols[3] + 1;
      else
        link_tx_words[3] <= link_tx_words[3] + 1;
    end
    link_rx_words[0] <= link_rx_words[0] + (srio_trunk_tb.dut.link0_rx_valid === 1'b1);
    link_rx_words[1] <= link_rx_words[1] + (srio_trunk_tb.dut.link1_rx_valid === 1'b1);
    link_rx_words[2] <= link_rx_words[2] + (srio_trunk_tb.dut.link2_rx_valid === 1'b1);
    link_rx_words[3] <= link_rx_words[3] + (srio_trunk_tb.dut.link3_rx_valid === 1'b1);
  end

  // REPORT
  final begin
    $display("sram_access_probe: cycles %0d", cycles);
    for (int index = 0; index < 4; index++)
      $display("sram_access_probe: store macro %0d writes %0d reads %0d", index, store_write[index], store_read[index]);
    for (int index = 0; index < 4; index++)
      $display("sram_access_probe: reorder bank %0d writes %0d reads %0d", index, bank_write[index], bank_read[index]);
    $display("sram_access_probe: descriptor table writes %0d reads %0d", desc_write, desc_read);
    $display("sram_access_probe: free list writes %0d reads %0d", free_write, free_read);
    $display("sram_access_probe: fabric_in words %0d fabric_out words %0d", fabric_in_words, fabric_out_words);
    for (int index = 0; index < 4; index++)
      $display("sram_access_probe: link %0d transmitted data words %0d symbols %0d received words %0d", index,
               link_tx_words[index], link_tx_symbols[index], link_rx_words[index]);
  end

endmodule
