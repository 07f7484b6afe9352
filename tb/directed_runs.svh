// Directed runs of the top-level testbench

  // Twin table and its vectors.
  // The vectors take free entries 8 and 9 of the strong set, so the receiver's messages name them strong_noes#8 and #9.
  localparam int TWIN_FIRST = SET_STRONG * 16 + 8;
  localparam int TWIN_WORDS = 2;
  localparam int LATENCY_START = 1000;

  logic [31:0] twin_table [0:16];

  task automatic load_twin_vectors();
    $readmemh("tests/cases/table_twin.hex", twin_table);
    $readmemh("tests/cases/twin_noes_llr.hex", llr_all, TWIN_FIRST * BEATS);
    $readmemh("tests/cases/twin_noes_out.hex", out_all, TWIN_FIRST * OUT_LINES);
  endtask

  task automatic write_twin_table(input int core);
    for (int i = 0; i < 16; i++) reg_write(core_address(core, CORE_TABLE + 10'(i)), twin_table[i]);
    reg_write(core_address(core, CORE_MODE), (twin_table[16] << 8) | (32'd8 << 4));
    reg_expect(core_address(core, CORE_TABLE + 10'd2), twin_table[2], "twin TABLE entry 2");
    core_gap[core] = int'(twin_table[16]);
  endtask

  // Layer 0 reads column 1 in two slots in a row, so the second read of each group meets
  // posterior words that the first has just read from banks 4 to 7 and not yet written back
  task automatic test_twin_column();
    note($sformatf("twin table on every core, no early stop; vectors twin_noes 0 and 1 as entries %0d and %0d",
                   TWIN_FIRST, TWIN_FIRST + 1));
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    load_twin_vectors();
    for (int k = 0; k < 4; k++) write_twin_table(k);

    // Steer one twin codeword to each core
    for (int k = 0; k < 4; k++) begin
      note($sformatf("twin_noes %0d to core %0d", k % TWIN_WORDS, k));
      steer(k, TWIN_FIRST + k % TWIN_WORDS);
    end
    wait_drain("twin column");
    audit(4'b1111, "twin column");
  endtask

  // The same codeword, alone on each core in turn after a decoder reset, must take the same
  // number of clk_dec cycles from its first beat to its last word. Every core then unloads in
  // step with the output buffer's ready, which a core that ignores it breaks.
  task automatic test_core_latency();
    int latency [4];
    int release_cycle;
    real start_time;
    int done_before;
    note("default_es 1 on each core alone, sent a fixed time after a decoder reset");
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    for (int k = 0; k < 4; k++) write_table(k, TABLE_DEFAULT);

    for (int k = 0; k < 4; k++) begin
      // Reset the decoder side and set up core k alone
      pulse_dec_reset(8);
      release_cycle = dec_cycle;
      wait_dec(8);
      write_mode(k, TABLE_DEFAULT, 1'b1);
      enable_core(k);
      if (dec_cycle >= release_cycle + LATENCY_START) begin
        fail($sformatf("core %0d set up %0d cycles after the reset, later than the start at %0d",
                       k, dec_cycle - release_cycle, LATENCY_START));
        return;
      end

      // Send at a fixed cycle after the reset and time the codeword
      while (dec_cycle < release_cycle + LATENCY_START) @(posedge clk_dec);
      start_time = $realtime;
      done_before = codewords_done;
      send(SET_ES * 16 + 1);
      wait_drain($sformatf("core %0d alone", k));
      if (codewords_done != done_before + 1) begin
        fail($sformatf("core %0d: %0d codewords completed, expected 1", k, codewords_done - done_before));
        return;
      end
      latency[k] = int'((done_time[done_time.size() - 1] - start_time) / dec_period);
      note($sformatf("core %0d: last word taken %0d cycles after the first beat was offered", k, latency[k]));
      audit(4'(1 << k), $sformatf("core %0d alone", k));
    end

    // Compare every core with core 0
    for (int k = 1; k < 4; k++)
      if (latency[k] != latency[0])
        fail($sformatf("core %0d takes %0d cycles for default_es 1, core 0 takes %0d", k, latency[k], latency[0]));
  endtask
