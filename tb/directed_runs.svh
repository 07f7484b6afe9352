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

  // ---------------------------------------------------------------------
  // LLR input slice and register port pins

  localparam int QUEUE_CODEWORDS = 11;
  int slice_quick [13] = '{0, 1, 2, 3, 4, 5, 7, 8, 10, 11, 13, 14, 15};

  // Edges of clk_dec counted here; a value sampled at an edge was set at the edge before
  int unsigned slice_edge = 0;
  int unsigned slice_transfers [$];
  int unsigned slice_ready_fell = 0;
  int unsigned slice_ready_rose = 0;
  int unsigned slice_reset_fell = 0;
  int unsigned slice_reset_rose = 0;
  logic slice_ready_before = 1'b0;
  logic slice_reset_before = 1'b0;

  always @(posedge clk_dec) begin
    slice_edge++;
    if (llr_valid === 1'b1 && llr_ready === 1'b1) slice_transfers.push_back(slice_edge);
    if (slice_transfers.size() > 4096) void'(slice_transfers.pop_front());
    if (llr_ready === 1'b0 && slice_ready_before === 1'b1) slice_ready_fell = slice_edge - 1;
    if (llr_ready === 1'b1 && slice_ready_before !== 1'b1) slice_ready_rose = slice_edge - 1;
    if (rst_dec_n === 1'b0 && slice_reset_before !== 1'b0) slice_reset_fell = slice_edge;
    if (rst_dec_n === 1'b1 && slice_reset_before !== 1'b1) slice_reset_rose = slice_edge;
    slice_ready_before = llr_ready;
    slice_reset_before = rst_dec_n;
  end

  // Check llr_ready against the last decoder reset: 0 from the second rising edge after rst_dec_n falls,
  // where the synchronized reset is applied, and 1 again from the fourth rising edge after it rises
  task automatic check_ready_after_reset(input bit was_ready, input string what);
    if (was_ready && slice_ready_fell != slice_reset_fell + 1)
      fail($sformatf("%s: llr_ready fell at rising edge %0d after rst_dec_n fell, expected the second",
                     what, int'(slice_ready_fell) - int'(slice_reset_fell) + 1));
    if (slice_ready_rose != slice_reset_rose + 3)
      fail($sformatf("%s: llr_ready rose at rising edge %0d after rst_dec_n rose, expected the fourth",
                     what, int'(slice_ready_rose) - int'(slice_reset_rose) + 1));
  endtask

  // Pulse the decoder reset with both edges the given fraction of a cycle after a rising edge of clk_dec
  task automatic slice_reset(input int cycles, input real phase, input string what);
    bit was_ready;
    @(posedge clk_dec);
    #(phase * dec_period);
    slice_ready_fell = 0;
    slice_ready_rose = 0;
    was_ready = llr_ready === 1'b1;
    rst_dec_n = 1'b0;
    dec_reset_at = $realtime;
    repeat (cycles) @(posedge clk_dec);
    #(phase * dec_period);
    rst_dec_n = 1'b1;
    dec_reset_at = $realtime;
    wait_dec(8);
    check_ready_after_reset(was_ready, what);
  endtask

  // Queue eleven codewords for a core-less queue; the caller queues what follows
  task automatic fill_queue(input int first_word);
    slice_transfers.delete();
    slice_ready_fell = 0;
    for (int i = 0; i < QUEUE_CODEWORDS; i++) send(SET_ES * 16 + slice_quick[(first_word + i) % 13]);
  endtask

  function automatic bit same_edges(input int unsigned got [$], input int unsigned want [$]);
    if (got.size() != want.size()) return 1'b0;
    foreach (got[i]) if (got[i] != want[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Check the full queue. It stops being ready at the edge that takes the last beat, and llr_ready falls at
  // the next, so a beat offered in the two cycles after the last one is taken at the pins and held in the slice.
  task automatic check_full_queue(input int unsigned want [$], input string what);
    int unsigned last_edge;
    int unsigned held [$];
    wait (slice_transfers.size() >= QUEUE_CODEWORDS * BEATS);
    wait_dec(200);
    last_edge = slice_transfers[QUEUE_CODEWORDS * BEATS - 1];
    for (int i = QUEUE_CODEWORDS * BEATS; i < slice_transfers.size(); i++) held.push_back(slice_transfers[i] - last_edge);
    note($sformatf("%s: queue full, %0d beats taken at the pins after its last one", what, held.size()));
    if (!same_edges(held, want))
      fail($sformatf("%s: beats taken %p cycles after the queue's last beat, expected %p", what, held, want));
    if (slice_ready_fell != last_edge + 2)
      fail($sformatf("%s: llr_ready fell %0d cycles after the queue's last beat was taken at the pins, expected 2",
                     what, int'(slice_ready_fell) - int'(last_edge)));
    if (llr_ready !== 1'b0) fail($sformatf("%s: llr_ready is 1 with the queue full", what));
    reg_expect(TOP_STATUS, QUEUE_CODEWORDS, {what, ", top STATUS with the queue full"});
  endtask

  // Send the first beat of a codeword so that it is taken at the given rising edge after rst_dec_n falls
  // (0 for the edge before), with the sender otherwise idle
  task automatic reset_at_beat(input int rising, input int id);
    @(posedge clk_dec);
    slice_ready_fell = 0;
    slice_ready_rose = 0;
    fork
      begin
        repeat (3) @(posedge clk_dec);
        #(dec_skew / 2.0);
        send(id);
      end
      begin
        repeat (5 - rising) @(negedge clk_dec);
        rst_dec_n = 1'b0;
        dec_reset_at = $realtime;
        repeat (8) @(negedge clk_dec);
        rst_dec_n = 1'b1;
        dec_reset_at = $realtime;
      end
    join
    wait_dec(8);
  endtask

  task automatic test_input_slice();
    note("queue filled with the next beats offered in the two cycles after, then a decoder reset with them held");
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    setup_cores(4'b1111, TABLE_DEFAULT, 1'b1, 1'b1, 1'b0);

    // Offer the next codeword's first beats in both, either or neither of the two cycles after the queue's
    // last beat. The held beats and their codeword are lost in a reset, and the rest of it is dropped.
    for (int pattern = 0; pattern < 4; pattern++) begin
      int id;
      id = SET_ES * 16 + slice_quick[(pattern + QUEUE_CODEWORDS) % 13];
      slice_reset(8 + pattern % 3, 0.1 + 0.4 * (pattern % 3), $sformatf("reset before fill pattern %0d", pattern));
      fill_queue(pattern);
      case (pattern)
        0: send(id);
        1: begin
          pause_sender(1);
          send(id);
        end
        2: begin
          pause_sender(2);
          send(id);
        end
        default: begin
          send(id, 0, 1);
          pause_sender(1);
          send(id, 1, BEATS, 1'b0);
        end
      endcase
      case (pattern)
        0: check_full_queue('{1, 2}, "both cycles offered");
        1: check_full_queue('{2}, "second cycle offered");
        2: check_full_queue('{}, "neither cycle offered");
        default: check_full_queue('{1}, "first cycle offered");
      endcase
      slice_reset(8, 0.5, $sformatf("reset with the beats of pattern %0d held", pattern));
      while (!sender_idle()) @(posedge clk_dec);
      wait_dec(20);
      reg_expect(TOP_STATUS, pattern == 2 ? 1 : 0, $sformatf("top STATUS after the reset with the beats of pattern %0d held", pattern));
    end

    // Cut the first beat of a codeword at each edge around the reset's action
    note("decoder reset with a codeword's first beat taken 0 to 4 rising edges after rst_dec_n falls");
    for (int rising = 0; rising <= 4; rising++) begin
      slice_reset(8, 0.5, "reset before the cut");
      reset_at_beat(rising, SET_ES * 16 + 6);
      check_ready_after_reset(1'b1, $sformatf("first beat at edge %0d", rising));
      while (!sender_idle()) @(posedge clk_dec);
      wait_dec(20);
      // From the edge at which the reset is applied the pins take no beat, so the codeword waits for the reset's end
      reg_expect(TOP_STATUS, rising < 3 ? 0 : 1, $sformatf("top STATUS with the first beat offered for edge %0d of the reset", rising));
    end

    // Two held beats of the twelfth codeword enter the queue in order when a codeword leaves it
    note("two beats of the twelfth codeword held, then four cores enabled");
    slice_reset(8, 0.5, "reset before the first release");
    for (int k = 0; k < 4; k++) write_mode(k, TABLE_DEFAULT, 1'b1);
    // The twelfth codeword is one that fails to decode, so its decoded bits show a changed LLR
    fill_queue(4);
    send(SET_FAIL * 16 + 0);
    check_full_queue('{1, 2}, "held codeword start");

    // The register and sample resets leave the held beats alone
    fork
      pulse_reg_reset(8);
      pulse_tx_reset(8);
    join
    for (int k = 0; k < 4; k++) enable_core(k);
    wait_drain("held codeword start");
    audit(4'b1111, "held codeword start");

    // Two held beats of a codeword's length of beats without llr_first, which the queue drops, then a partial
    // codeword that the next one's llr_first drops. A held beat taken as a first beat would start a codeword.
    note("two beats without llr_first held, then a partial codeword and a codeword that restarts its slot");
    for (int k = 0; k < 4; k++) disable_core(k);
    fill_queue(6);
    send(SET_ES * 16 + 6, 0, BEATS, 1'b0);
    send(SET_ES * 16 + 9, 0, 3);
    send(SET_FAIL * 16 + 1);
    check_full_queue('{1, 2}, "held beats without llr_first");
    for (int k = 0; k < 4; k++) enable_core(k);
    wait_drain("held beats without llr_first");
    audit(4'b1111, "input_slice");
  endtask

  // Edges of clk_reg at which the pins first sample reg_req at 1 and at 0, and at which reg_ack was loaded
  real port_req_rose = 0.0;
  real port_req_fell = 0.0;
  real port_ack_rose = 0.0;
  real port_ack_fell = 0.0;
  logic port_req_before = 1'b0;
  logic port_ack_before = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_req === 1'b1 && port_req_before !== 1'b1) port_req_rose = $realtime;
    if (reg_req === 1'b0 && port_req_before === 1'b1) port_req_fell = $realtime;
    if (reg_ack === 1'b1 && port_ack_before !== 1'b1) port_ack_rose = $realtime - reg_period;
    if (reg_ack === 1'b0 && port_ack_before === 1'b1) port_ack_fell = $realtime - reg_period;
    port_req_before = reg_req;
    port_ack_before = reg_ack;
  end

  // Time a top register access: reg_ack rises 4 clk_reg cycles after the edge that first samples reg_req at 1
  // and falls 4 cycles after the edge that first samples it at 0, each a cycle later where the acknowledge
  // synchronizer misses a change
  task automatic timed_access(input bit we, input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    bit acked;
    int rise;
    int fall;
    reg_transfer(we, address, data, value, acked);
    @(posedge clk_reg);
    rise = int'((port_ack_rose - port_req_rose) / reg_period);
    fall = int'((port_ack_fell - port_req_fell) / reg_period);
    if (rise != 4 && rise != 5)
      fail($sformatf("%s: reg_ack rose %0d clk_reg cycles after the edge that first sampled reg_req at 1, expected 4", what, rise));
    if (fall != 4 && fall != 5)
      fail($sformatf("%s: reg_ack fell %0d clk_reg cycles after the edge that first sampled reg_req at 0, expected 4", what, fall));
    if (!we && value !== data) fail($sformatf("%s: read of %h gives %h, expected %h", what, address, value, data));
  endtask

  // A register reset at each clk_reg cycle of a table write that the master drops for it, and the next
  // request raised in the first clk_reg cycle after rst_reg_n rises: before the first rising edge on even
  // steps, just after it on odd ones. Even steps read SCRATCH, odd steps write it.
  task automatic test_register_restart();
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] scratch;
    logic [31:0] value;
    logic [31:0] stored;
    bit acked;
    bit answered;
    bit dropped;
    real released;
    real raised;
    int span;
    int taken;
    address = core_address(1, CORE_TABLE + 10'd4);
    note("register reset over a table write, the next request raised in the first clk_reg cycle after it");
    ready_mode = READY_ALWAYS;
    scratch = $urandom | 32'h1;

    // Time top register accesses
    for (int i = 0; i < 3; i++) begin
      timed_access(1'b1, TOP_SCRATCH, scratch, "SCRATCH write");
      timed_access(1'b0, TOP_SCRATCH, scratch, "SCRATCH read");
      timed_access(1'b0, TOP_ID, ID_VALUE, "ID read");
    end
    old_value = {18'h0, 14'($urandom)};
    reg_write(address, old_value);
    reg_expect(address, old_value, "table entry before the sweep");
    span = int'(transfer_dec_cycles * dec_period / reg_period) + 3;
    note($sformatf("a read takes %0d clk_dec cycles; register reset at 0 to %0d clk_reg cycles into the write",
                   transfer_dec_cycles, span));

    taken = 0;
    for (int offset = 0; offset <= span; offset++) begin
      new_value = {18'h0, 14'($urandom)};
      dropped = 1'b0;
      fork
        begin
          reg_transfer(1'b1, address, new_value, value, acked);
          dropped = 1'b1;
        end
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge clk_reg);
          fork
            pulse_reg_reset(8);
            begin
              @(negedge clk_reg);
              reg_abandon = 1'b1;
            end
          join
          released = $realtime;
          reg_abandon = 1'b0;
        end
      join

      // Raise the next request in the first cycle after the reset
      if (!dropped || $realtime != released)
        fail($sformatf("offset %0d: the write was not over when rst_reg_n rose", offset));
      if (offset % 2 == 0) reg_edge_at = $realtime;
      fork
        begin
          if (offset % 2 == 0) reg_transfer(1'b0, TOP_SCRATCH, '0, value, answered);
          else reg_transfer(1'b1, TOP_SCRATCH, scratch ^ 32'h0F0F_0000, value, answered);
        end
        begin
          wait (reg_req === 1'b1);
          raised = $realtime;
        end
      join
      if (raised - released >= reg_period * 1.5 || raised - released <= 0.0)
        fail($sformatf("offset %0d: the request rose %0.1f ns after rst_reg_n, not in the first clk_reg cycle", offset,
                       raised - released));
      if (acked) taken++;
      if (offset % 2 == 0) begin
        if (value !== scratch)
          fail($sformatf("offset %0d: read of SCRATCH in the first cycle after the register reset gives %h, expected %h",
                         offset, value, scratch));
      end else begin
        scratch = scratch ^ 32'h0F0F_0000;
      end

      // The write was done once or not at all, and SCRATCH holds the value of the last request
      reg_expect(TOP_SCRATCH, scratch, $sformatf("offset %0d: SCRATCH after the first request", offset));
      reg_read(address, stored);
      if (stored !== old_value && stored !== new_value)
        fail($sformatf("offset %0d: table entry holds %h, neither the old %h nor the new %h", offset, stored, old_value,
                       new_value));
      if (acked && stored !== new_value)
        fail($sformatf("offset %0d: table write was answered, but the entry holds %h, not %h", offset, stored, new_value));
      old_value = stored;
    end
    note($sformatf("%0d of %0d dropped writes were answered before the register reset", taken, span + 1));
    reg_expect(TOP_ID, ID_VALUE, "ID after the sweep");
  endtask

  // ---------------------------------------------------------------------
  // Directed runs

  initial forever begin
    wait (test_started);
    if (test_name == "input_slice") begin
      test_input_slice();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "register_restart") begin
      test_register_restart();
      test_done = 1'b1;
    end
    wait (!test_started);
  end
