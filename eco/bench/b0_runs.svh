// Revision B0 runs

  // B0 register and sweep sizes
  localparam logic [15:0] TOP_SPILL_STALL = 16'h0003;
  localparam int B0_SWEEP_GAPS [5] = '{8, 4, 7, 3, 6};
  localparam int B0_WINDOW = 10;
  localparam int B0_QUIET = 250;
  localparam int B0_SWEEP_CORE = 2;

  // Partition ports
  wire [1:0] b0_eco [4];
  wire [3:0] b0_cfg_req;

  assign b0_eco[0] = dut.u_core0.eco_out;
  assign b0_eco[1] = dut.u_core1.eco_out;
  assign b0_eco[2] = dut.u_core2.eco_out;
  assign b0_eco[3] = dut.u_core3.eco_out;
  assign b0_cfg_req = {dut.u_core3.cfg_req, dut.u_core2.cfg_req, dut.u_core1.cfg_req, dut.u_core0.cfg_req};

  // Stall counts
  int b0_stalls [4] = '{0, 0, 0, 0};
  int b0_length [4] = '{0, 0, 0, 0};
  int b0_longest [4] = '{0, 0, 0, 0};
  bit b0_unknown_seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit b0_recording = 1'b0;
  int unsigned b0_stall_at [4][$];

  // Register model: stall counts at the last clear of each bit and at the current request
  int b0_clear_begin [4] = '{0, 0, 0, 0};
  int b0_clear_end [4] = '{0, 0, 0, 0};
  int b0_at_request [4] = '{0, 0, 0, 0};
  int b0_status_reads = 0;

  // Cycles of the last request, acknowledge, core request and first beat
  int unsigned b0_request_cycle = 0;
  int unsigned b0_cfg_cycle [4] = '{0, 0, 0, 0};
  int unsigned b0_first_beat_cycle = 0;
  logic b0_req_before = 1'b0;
  logic b0_ack_before = 1'b0;
  logic [3:0] b0_cfg_before = 4'h0;

  // Check a read of SPILL_STALL against the stalls seen on eco_out[0]
  task automatic b0_check_status(input logic [31:0] value);
    bit must_set;
    bit must_clear;
    b0_status_reads++;
    if (value[31:4] !== 28'h0) fail($sformatf("SPILL_STALL reads %h, bits 31:4 must be 0", value));
    for (int k = 0; k < 4; k++) begin
      must_set = b0_at_request[k] > b0_clear_end[k];
      must_clear = b0_stalls[k] == b0_clear_begin[k];
      if (must_set && value[k] !== 1'b1)
        fail($sformatf("SPILL_STALL %h: bit %0d is 0 although core %0d stalled %0d times between the last clear and this read",
                       value, k, k, b0_at_request[k] - b0_clear_end[k]));
      if (must_clear && value[k] !== 1'b0)
        fail($sformatf("SPILL_STALL %h: bit %0d is 1 with no stall of core %0d since the last clear", value, k, k));
    end
  endtask

  always @(posedge clk_dec) begin
    bit settled;
    settled = dec_checking && !(|dec_reset_history[4:0]);

    // Take a decoder reset as a clear of every bit
    if (|dec_reset_history[4:0])
      for (int k = 0; k < 4; k++) begin
        b0_clear_begin[k] = b0_stalls[k];
        b0_clear_end[k] = b0_stalls[k];
      end

    // Note a new request before this cycle's stalls
    if (reg_req === 1'b1 && b0_req_before !== 1'b1) begin
      b0_request_cycle = dec_cycle;
      for (int k = 0; k < 4; k++) b0_at_request[k] = b0_stalls[k];
    end

    // Count stalls and check both eco_out bits
    for (int k = 0; k < 4; k++) begin
      if (settled && $isunknown(b0_eco[k])) begin
        if (!b0_unknown_seen[k]) fail($sformatf("eco_out of core %0d is unknown (%b)", k, b0_eco[k]));
        b0_unknown_seen[k] = 1'b1;
      end else if (settled) begin
        if (b0_eco[k][1] !== 1'b0) fail($sformatf("eco_out[1] of core %0d is 1; B0 drives only eco_out[0]", k));
        if (b0_eco[k][0] === 1'b1) begin
          b0_stalls[k]++;
          b0_length[k]++;
          if (b0_length[k] > b0_longest[k]) b0_longest[k] = b0_length[k];
          if (b0_recording) b0_stall_at[k].push_back(dec_cycle);
        end else begin
          b0_length[k] = 0;
        end
      end
      if (b0_cfg_req[k] === 1'b1 && b0_cfg_before[k] !== 1'b1) b0_cfg_cycle[k] = dec_cycle;
    end

    // Check every read of SPILL_STALL and note every write as a clear of its 1 bits
    if (reg_ack === 1'b1 && b0_ack_before !== 1'b1 && reg_req === 1'b1 && reg_addr === TOP_SPILL_STALL) begin
      if (reg_we === 1'b1) begin
        for (int k = 0; k < 4; k++)
          if (reg_wdata[k] === 1'b1) begin
            b0_clear_begin[k] = b0_at_request[k];
            b0_clear_end[k] = b0_stalls[k];
          end
      end else begin
        b0_check_status(reg_rdata);
      end
    end

    if (llr_valid === 1'b1 && llr_ready === 1'b1 && llr_first === 1'b1) b0_first_beat_cycle = dec_cycle;
    b0_req_before = reg_req;
    b0_ack_before = reg_ack;
    b0_cfg_before = b0_cfg_req;
  end

  // ---------------------------------------------------------------------
  // Spill model

  // Arbitration ports of each core's spill registers
  wire [3:0] b0_read_valid;
  wire [3:0] b0_write_valid;
  wire [3:0] b0_write_last;
  wire [3:0] b0_first_full;
  wire [3:0] b0_second_full;

  assign b0_read_valid = {dut.u_core3.u_spill_buffer.read_valid, dut.u_core2.u_spill_buffer.read_valid,
                          dut.u_core1.u_spill_buffer.read_valid, dut.u_core0.u_spill_buffer.read_valid};
  assign b0_write_valid = {dut.u_core3.u_spill_buffer.write_valid, dut.u_core2.u_spill_buffer.write_valid,
                           dut.u_core1.u_spill_buffer.write_valid, dut.u_core0.u_spill_buffer.write_valid};
  assign b0_write_last = {dut.u_core3.write_last, dut.u_core2.write_last, dut.u_core1.write_last, dut.u_core0.write_last};
  assign b0_first_full = {dut.u_core3.u_spill_buffer.first_full, dut.u_core2.u_spill_buffer.first_full,
                          dut.u_core1.u_spill_buffer.first_full, dut.u_core0.u_spill_buffer.first_full};
  assign b0_second_full = {dut.u_core3.u_spill_buffer.second_full, dut.u_core2.u_spill_buffer.second_full,
                           dut.u_core1.u_spill_buffer.second_full, dut.u_core0.u_spill_buffer.second_full};

  // Entries in the spill registers, oldest first: cycle of entry and layer ends held over
  int unsigned b0_entry_born [4][$];
  int b0_entry_held [4][$];
  int b0_model_size [4] = '{-1, -1, -1, -1};
  bit b0_model_broken [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit b0_age_due [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // Figures since the last b0_spill_restart
  int b0_entries [4];
  int b0_longest_wait [4];
  int b0_most_held [4];
  int b0_aged_twice [4];
  int b0_age_taken [4];
  int unsigned b0_last_end [4];
  int b0_end_spacing [4];
  int b0_ends [4];
  int b0_window_stalls [4];

  task automatic b0_spill_restart(input int core);
    b0_entries[core] = 0;
    b0_longest_wait[core] = 0;
    b0_most_held[core] = 0;
    b0_aged_twice[core] = 0;
    b0_age_taken[core] = 0;
    b0_last_end[core] = 0;
    b0_end_spacing[core] = 1 << 30;
    b0_ends[core] = 0;
    b0_window_stalls[core] = 0;
  endtask

  initial for (int k = 0; k < 4; k++) b0_spill_restart(k);

  // Follow the priority rules of the bank port: a read-free cycle drains the oldest entry, and a write that
  // finds a read or a full spill register enters the spill registers.
  always @(posedge clk_dec) begin
    bit settled;
    int size;
    int held;
    settled = dec_checking && !(|dec_reset_history[7:0]);
    for (int k = 0; k < 4; k++) begin
      if (!settled || $isunknown({b0_read_valid[k], b0_write_valid[k], b0_first_full[k], b0_second_full[k]})) begin
        b0_entry_born[k].delete();
        b0_entry_held[k].delete();
        b0_model_size[k] = -1;
        b0_age_due[k] = 1'b0;
        continue;
      end

      // Check the occupancy and the age stall that the last cycle gave
      if (b0_model_size[k] >= 0 && !b0_model_broken[k] &&
          {b0_second_full[k], b0_first_full[k]} !== (b0_model_size[k] == 2 ? 2'b11 : b0_model_size[k] == 1 ? 2'b01 : 2'b00)) begin
        fail($sformatf("core %0d spill registers hold %b, the model %0d entries", k, {b0_second_full[k], b0_first_full[k]},
                       b0_model_size[k]));
        b0_model_broken[k] = 1'b1;
      end
      if (b0_age_due[k]) begin
        if (b0_eco[k][0] === 1'b1) b0_age_taken[k]++;
        else fail($sformatf("core %0d held a spill entry over two layer ends and eco_out[0] stayed 0", k));
        b0_age_due[k] = 1'b0;
      end
      if (b0_eco[k][0] === 1'b1) b0_window_stalls[k]++;

      // Drain, then take the arriving write
      size = b0_entry_born[k].size();
      if (b0_read_valid[k] !== 1'b1 && size > 0) begin
        if (int'(dec_cycle - b0_entry_born[k][0]) > b0_longest_wait[k]) b0_longest_wait[k] = int'(dec_cycle - b0_entry_born[k][0]);
        void'(b0_entry_born[k].pop_front());
        void'(b0_entry_held[k].pop_front());
      end
      held = b0_entry_held[k].size();
      if (b0_write_valid[k] === 1'b1 && (b0_read_valid[k] === 1'b1 || size > 0)) begin
        b0_entry_born[k].push_back(dec_cycle);
        b0_entry_held[k].push_back(0);
        b0_entries[k]++;
      end
      if (b0_entry_born[k].size() > 2 && !b0_model_broken[k]) begin
        fail($sformatf("core %0d: a write found both spill registers full", k));
        b0_model_broken[k] = 1'b1;
      end

      // Age the entries that a layer end leaves held, but not one entering in it
      if (b0_write_valid[k] === 1'b1 && b0_write_last[k] === 1'b1) begin
        if (b0_ends[k] > 0 && int'(dec_cycle - b0_last_end[k]) < b0_end_spacing[k]) b0_end_spacing[k] = int'(dec_cycle - b0_last_end[k]);
        b0_last_end[k] = dec_cycle;
        b0_ends[k]++;
        for (int i = 0; i < held; i++) begin
          b0_entry_held[k][i]++;
          if (b0_entry_held[k][i] > b0_most_held[k]) b0_most_held[k] = b0_entry_held[k][i];
        end
        if (held > 0 && b0_entry_held[k][0] >= 2) begin
          b0_aged_twice[k]++;
          b0_age_due[k] = 1'b1;
        end
      end
      b0_model_size[k] = b0_entry_born[k].size();
    end
  end

  // ---------------------------------------------------------------------
  // B0 helpers

  task automatic b0_write_gap(input int core, input int gap);
    reg_write(core_address(core, CORE_MODE), (32'(gap) << 8) | (32'd8 << 4) | 32'd1);
    core_gap[core] = gap;
  endtask

  task automatic b0_expect_status(input logic [31:0] want, input string what);
    reg_expect(TOP_SPILL_STALL, want, {"SPILL_STALL ", what});
  endtask

  // Wait for the clk_reg edge from which a transfer's request rises within the sweep window
  task automatic b0_call_at(input int unsigned target, input string what);
    if (dec_cycle > target) begin
      fail($sformatf("%s: cycle %0d already passed at %0d", what, target, dec_cycle));
      return;
    end
    do @(posedge clk_reg); while (dec_cycle < target);
  endtask

  // Pick a stall with no other in the B0_QUIET cycles before it, for the read, and a later one with none in
  // the B0_QUIET cycles after it, for the clear
  function automatic bit b0_pick_stalls(input int unsigned stalls [$], input int unsigned after, output int unsigned read_at,
                                        output int unsigned clear_at);
    bit have_read;
    have_read = 1'b0;
    read_at = 0;
    clear_at = 0;
    foreach (stalls[i]) begin
      if (stalls[i] < after) continue;
      if (!have_read) begin
        if (i > 0 && stalls[i] - stalls[i - 1] <= B0_QUIET) continue;
        read_at = stalls[i];
        have_read = 1'b1;
      end else if (stalls[i] >= read_at + 2 * B0_QUIET && (i + 1 == stalls.size() || stalls[i + 1] - stalls[i] > B0_QUIET)) begin
        clear_at = stalls[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // B0 tests

  // Stress profile: spill stalls on the cores in use, none on the others
  task automatic b0_stress();
    int base [4];
    foreach (base[k]) base[k] = b0_stalls[k];
    test_stress();
    for (int k = 0; k < 4; k++) begin
      note($sformatf("B0: core %0d raised eco_out[0] in %0d cycles of the stress run", k, b0_stalls[k] - base[k]));
      if (k >= 2 && b0_stalls[k] == base[k]) fail($sformatf("core %0d decoded the stress set with no spill stall on eco_out[0]", k));
      if (k < 2 && b0_stalls[k] != base[k]) fail($sformatf("core %0d had no codeword and raised eco_out[0] %0d times", k, b0_stalls[k] - base[k]));
    end
    b0_expect_status(32'hC, "after the stress run on cores 2 and 3");
  endtask

  // Run one codeword on each core at its own gap and print the spill figures of each
  task automatic b0_age_round(input int table_set, input int set, input int gaps [4], inout int taken [4],
                              inout int worst_wait, inout int worst_held, inout int closest_end);
    string table_name;
    table_name = "default";
    if (table_set == TABLE_STRESS) table_name = "stress";
    if (table_set == TABLE_CHAIN) table_name = "chain";
    for (int k = 0; k < 4; k++) begin
      b0_write_gap(k, gaps[k]);
      b0_spill_restart(k);
    end
    for (int k = 0; k < 4; k++) steer(k, set * 16 + (k + gaps[k]) % set_size(set));
    wait_drain("B0 age round");
    for (int k = 0; k < 4; k++) begin
      $display("B0 AGE %s table, gap %2d, core %0d: %4d spill entries, longest wait %2d cycles, held over at most %0d layer end(s), layer ends at least %0d cycles apart, %0d aged twice, eco_out[0] in %0d cycles",
               table_name, gaps[k], k, b0_entries[k],
               b0_longest_wait[k], b0_most_held[k], b0_end_spacing[k], b0_aged_twice[k], b0_window_stalls[k]);
      taken[k] += b0_age_taken[k];
      if (b0_longest_wait[k] > worst_wait) worst_wait = b0_longest_wait[k];
      if (b0_most_held[k] > worst_held) worst_held = b0_most_held[k];
      if (b0_ends[k] > 1 && b0_end_spacing[k] < closest_end) closest_end = b0_end_spacing[k];
      if (b0_ends[k] < 2) fail($sformatf("core %0d saw %0d layer ends in its codeword", k, b0_ends[k]));
    end
  endtask

  // Aged entries take the port on every core: the stress table at every gap from 3 to 15, the default and the
  // chain table at gap 3, each entry's wait followed in layer ends
  task automatic b0_age();
    int gaps [4];
    int taken [4] = '{0, 0, 0, 0};
    int worst_wait;
    int worst_held;
    int closest_end;
    worst_wait = 0;
    worst_held = 0;
    closest_end = 1 << 30;
    note("B0: spill waits against layer ends, one codeword a core at its own gap");
    for (int k = 0; k < 4; k++) if (core_enabled[k]) disable_core(k);
    reg_write(TOP_SPILL_STALL, 32'hF);

    setup_cores(4'b1111, TABLE_STRESS, 1'b1, 1'b1, 1'b0);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++) gaps[k] = 3 + (4 * round + k) % 13;
      b0_age_round(TABLE_STRESS, SET_STRESS, gaps, taken, worst_wait, worst_held, closest_end);
    end
    gaps = '{3, 3, 3, 3};
    setup_cores(4'b1111, TABLE_DEFAULT, 1'b1, 1'b1, 1'b0);
    b0_age_round(TABLE_DEFAULT, SET_ES, gaps, taken, worst_wait, worst_held, closest_end);
    setup_cores(4'b1111, TABLE_CHAIN, 1'b1, 1'b1, 1'b0);
    b0_age_round(TABLE_CHAIN, SET_CHAIN, gaps, taken, worst_wait, worst_held, closest_end);
    audit(4'b1111, "B0 age stalls");

    note($sformatf("B0: the longest spill wait was %0d cycles, and layer ends came at least %0d cycles apart", worst_wait, closest_end));
    for (int k = 0; k < 4; k++) begin
      note($sformatf("B0: core %0d, %0d aged entries took the port", k, taken[k]));
      if (taken[k] == 0)
        fail($sformatf("core %0d: no spill entry was held over two layer ends (at most %0d), so no aged entry took the port",
                       k, worst_held));
    end
  endtask

  // Each core sets its own bit; writes of 0 keep it and a write of 1 clears it
  task automatic b0_status_each_core();
    int base;
    note("B0: SPILL_STALL set, read and cleared by each core in turn");
    for (int k = 0; k < 4; k++) if (core_enabled[k]) disable_core(k);
    setup_cores(4'b1111, TABLE_STRESS, 1'b1, 1'b1, 1'b0);
    reg_write(TOP_SPILL_STALL, 32'hFFFF_FFFF);
    b0_expect_status(32'h0, "after writing all ones");
    for (int k = 0; k < 4; k++) begin
      base = b0_stalls[k];
      enable_core(k);
      send(SET_STRESS * 16 + 4 + k);
      wait_drain($sformatf("B0 stress codeword on core %0d", k));
      disable_core(k);
      if (b0_stalls[k] == base) fail($sformatf("core %0d decoded a stress codeword with no spill stall", k));
      b0_expect_status(32'(1) << k, $sformatf("after stalls of core %0d alone", k));
      reg_write(TOP_SPILL_STALL, 32'h0);
      reg_write(TOP_SPILL_STALL, ~(32'(1) << k));
      b0_expect_status(32'(1) << k, $sformatf("after writing 0 and every bit but %0d", k));
      reg_write(TOP_SPILL_STALL, 32'(1) << k);
      b0_expect_status(32'h0, $sformatf("after writing 1 to bit %0d", k));
    end
    audit(4'b1111, "B0 status bits");
  endtask

  // Sweep a read and a clear over two stalls, one cycle a trial.
  // A read at offset o from its request sees a stall at o or earlier; a clear at o leaves a stall at o or later.
  // No offset may lose the stall to both, and the first offset that the clear leaves set is the cycle where
  // the clear meets the set.
  task automatic b0_meet_sweep(input int core);
    int id;
    int unsigned stalls [$];
    int unsigned first_read;
    int unsigned second_clear;
    int unsigned call_cycle;
    int unsigned marker;
    int unsigned t0;
    int unsigned read_request;
    int unsigned clear_request;
    int lead;
    int low;
    int index;
    int read_sees [B0_WINDOW];
    int clear_keeps [B0_WINDOW];
    logic [31:0] value;
    bit ok;
    bit found;

    id = SET_STRESS * 16 + 1;
    foreach (read_sees[i]) begin
      read_sees[i] = -1;
      clear_keeps[i] = -1;
    end
    for (int k = 0; k < 4; k++) if (core_enabled[k]) disable_core(k);
    enable_core(core);

    // Time the register file: a core request rises the cycle after it starts an access
    @(posedge clk_reg);
    call_cycle = dec_cycle;
    reg_read(core_address(core, CORE_STATUS), value);
    lead = int'(b0_request_cycle - call_cycle);
    low = int'(b0_cfg_cycle[core] - b0_request_cycle) - 1 - B0_WINDOW / 2;
    note($sformatf("B0 sweep on core %0d: request %0d cycles after the call, window of offsets %0d to %0d",
                   core, lead, low, low + B0_WINDOW - 1));

    // Find the two stalls in one codeword, trying the gaps in turn
    found = 1'b0;
    foreach (B0_SWEEP_GAPS[g]) begin
      disable_core(core);
      b0_write_gap(core, B0_SWEEP_GAPS[g]);
      enable_core(core);
      stalls.delete();
      b0_stall_at[core].delete();
      b0_recording = 1'b1;
      marker = dec_cycle;
      @(posedge clk_reg);
      send(id);
      wait (b0_first_beat_cycle > marker);
      t0 = b0_first_beat_cycle;
      wait_drain("B0 sweep calibration");
      b0_recording = 1'b0;
      foreach (b0_stall_at[core][i]) stalls.push_back(b0_stall_at[core][i] - t0);
      found = b0_pick_stalls(stalls, B0_QUIET + 100, first_read, second_clear);
      if (found)
        note($sformatf("B0 sweep at gap %0d: %0d stall cycles, read against the stall %0d and clear against the stall %0d after the first beat",
                       B0_SWEEP_GAPS[g], stalls.size(), first_read, second_clear));
      else
        note($sformatf("B0 sweep at gap %0d: %0d stall cycles, none quiet enough", B0_SWEEP_GAPS[g], stalls.size()));
      if (found) break;
    end
    if (!found) begin
      fail($sformatf("core %0d shows no spill stalls quiet enough at any gap tried; a clear cannot be timed against a set", core));
      return;
    end

    // One trial a cycle of shift: a read against the first stall, a clear against the second
    for (int shift = 0; shift < B0_WINDOW; shift++) begin
      b0_stall_at[core].delete();
      b0_recording = 1'b1;
      marker = dec_cycle;
      @(posedge clk_reg);
      wait_dec(shift + 1);
      send(id);
      wait (b0_first_beat_cycle > marker);
      t0 = b0_first_beat_cycle;

      // Clear the stalls before it, then read against the first stall
      b0_call_at(t0 + first_read - B0_QUIET + 10, "B0 sweep clear before the read");
      reg_write(TOP_SPILL_STALL, 32'(1) << core);
      b0_call_at(t0 + first_read - low - (B0_WINDOW - 1) - lead, "B0 sweep read");
      reg_read(TOP_SPILL_STALL, value);
      read_request = b0_request_cycle;
      index = int'(t0 + first_read - b0_request_cycle) - low;
      if (index >= 0 && index < B0_WINDOW) read_sees[index] = int'(value[core]);
      else fail($sformatf("B0 sweep read at offset %0d, outside the window", index + low));

      // Clear against the second stall, then read back
      b0_call_at(t0 + second_clear - low - (B0_WINDOW - 1) - lead, "B0 sweep clear");
      reg_write(TOP_SPILL_STALL, 32'(1) << core);
      clear_request = b0_request_cycle;
      index = int'(t0 + second_clear - b0_request_cycle) - low;
      reg_read(TOP_SPILL_STALL, value);
      if (index >= 0 && index < B0_WINDOW) clear_keeps[index] = int'(value[core]);
      else fail($sformatf("B0 sweep clear at offset %0d, outside the window", index + low));
      wait_drain($sformatf("B0 sweep shift %0d", shift));
      b0_recording = 1'b0;

      note($sformatf("B0 sweep shift %0d: read at offset %0d, clear at offset %0d", shift, int'(t0 + first_read) - read_request,
                     int'(t0 + second_clear) - clear_request));

      // Check that the stalls came where the first codeword had them
      ok = b0_stall_at[core].size() == stalls.size();
      foreach (b0_stall_at[core][i]) if (ok && b0_stall_at[core][i] - t0 != stalls[i]) ok = 1'b0;
      if (!ok) fail($sformatf("B0 sweep shift %0d: stalls moved against the first codeword", shift));
    end

    // Judge the sweep
    for (int i = 0; i < B0_WINDOW; i++) begin
      $display("B0 SWEEP core %0d offset %0d: read sees %0d, clear keeps %0d", core, low + i, read_sees[i], clear_keeps[i]);
      if (read_sees[i] < 0 || clear_keeps[i] < 0)
        fail($sformatf("B0 sweep: offset %0d was not reached", low + i));
      else if (read_sees[i] == 0 && clear_keeps[i] == 0)
        fail($sformatf("B0 sweep: a stall %0d cycles after the request is neither read nor kept by a clear; the clear won over the set", low + i));
      if (i > 0 && read_sees[i] > read_sees[i - 1] && read_sees[i - 1] >= 0)
        fail($sformatf("B0 sweep: the read sees a later stall at offset %0d but not an earlier one", low + i));
      if (i > 0 && clear_keeps[i] < clear_keeps[i - 1] && clear_keeps[i] >= 0)
        fail($sformatf("B0 sweep: the clear erases a stall at offset %0d and keeps an earlier one", low + i));
    end
    if (read_sees[0] != 1 || read_sees[B0_WINDOW - 1] != 0 || clear_keeps[0] != 0 || clear_keeps[B0_WINDOW - 1] != 1)
      fail("B0 sweep: the window does not hold the cycle where a clear meets a set");
    else
      for (int i = 0; i < B0_WINDOW; i++)
        if (clear_keeps[i] == 1) begin
          note($sformatf("B0 sweep: the clear meets the set at offset %0d and the bit stays set", low + i));
          break;
        end
  endtask

  // A decoder reset clears every bit
  task automatic b0_reset_clears();
    logic [31:0] value;
    reg_read(TOP_SPILL_STALL, value);
    note($sformatf("B0: SPILL_STALL %h before a decoder reset", value));
    pulse_dec_reset(8);
    b0_expect_status(32'h0, "after a decoder reset");
  endtask

  // ---------------------------------------------------------------------
  // B0 runs

  initial forever begin
    wait (test_started);
    if (test_name == "stress_b0") begin
      b0_stress();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "age_b0") begin
      b0_age();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "registers_b0") begin
      test_registers();
      b0_status_each_core();
      b0_meet_sweep(B0_SWEEP_CORE);
      b0_reset_clears();
      note($sformatf("B0: %0d reads of SPILL_STALL checked against eco_out[0]", b0_status_reads));
      test_done = 1'b1;
    end
    wait (!test_started);
  end
