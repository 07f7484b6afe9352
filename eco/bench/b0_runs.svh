// Revision B0 runs

  // B0 register and sweep sizes
  localparam logic [15:0] TOP_SPILL_STALL = 16'h0003;
  localparam int B0_AGE_GAP = 6;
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

  // Return the cycles of core stalls more than B0_QUIET from every other stall
  function automatic void b0_isolated(input int unsigned stalls [$], input int unsigned after, output int unsigned found [$]);
    found.delete();
    foreach (stalls[i]) begin
      if (stalls[i] < after) continue;
      if (i > 0 && stalls[i] - stalls[i - 1] <= B0_QUIET) continue;
      if (i + 1 < stalls.size() && stalls[i + 1] - stalls[i] <= B0_QUIET) continue;
      found.push_back(stalls[i]);
    end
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

  // Aged entries take the port on every core
  task automatic b0_age();
    int base [4];
    note($sformatf("B0: stress table at gap %0d on every core, where a group's writes meet at most one read", B0_AGE_GAP));
    disable_core(2);
    disable_core(3);
    setup_cores(4'b1111, TABLE_STRESS, 1'b1, 1'b1, 1'b0);
    for (int k = 0; k < 4; k++) begin
      b0_write_gap(k, B0_AGE_GAP);
      base[k] = b0_stalls[k];
      b0_longest[k] = 0;
    end
    reg_write(TOP_SPILL_STALL, 32'hF);
    b0_expect_status(32'h0, "after clearing every bit");

    // One stress_es codeword on each core
    for (int k = 0; k < 4; k++) steer(k, SET_STRESS * 16 + k);
    wait_drain("B0 age stalls");
    for (int k = 0; k < 4; k++) begin
      note($sformatf("B0: core %0d took %0d age stalls, the longest %0d cycles", k, b0_stalls[k] - base[k], b0_longest[k]));
      if (b0_stalls[k] == base[k]) fail($sformatf("core %0d: no aged spill entry took the port (eco_out[0] stayed 0)", k));
      if (b0_longest[k] > 1) fail($sformatf("core %0d held an age stall for %0d cycles, the specification gives one", k, b0_longest[k]));
    end
    b0_expect_status(32'hF, "after age stalls on every core");
    audit(4'b1111, "B0 age stalls");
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

  // Sweep a read and a clear over an isolated stall, one cycle a trial.
  // A read at offset o from its request sees a stall at o or earlier; a clear at o leaves a stall at o or later.
  // No offset may lose the stall to both, and the first offset that the clear leaves set is the cycle where
  // the clear meets the set.
  task automatic b0_meet_sweep(input int core);
    int id;
    int unsigned stalls [$];
    int unsigned isolated [$];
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

    id = SET_STRESS * 16 + 1;
    foreach (read_sees[i]) begin
      read_sees[i] = -1;
      clear_keeps[i] = -1;
    end
    for (int k = 0; k < 4; k++) if (core_enabled[k]) disable_core(k);
    b0_write_gap(core, B0_AGE_GAP);
    enable_core(core);

    // Time the register file: a core request rises the cycle after it starts an access
    @(posedge clk_reg);
    call_cycle = dec_cycle;
    reg_read(core_address(core, CORE_STATUS), value);
    lead = int'(b0_request_cycle - call_cycle);
    low = int'(b0_cfg_cycle[core] - b0_request_cycle) - 1 - B0_WINDOW / 2;
    note($sformatf("B0 sweep on core %0d: request %0d cycles after the call, window of offsets %0d to %0d",
                   core, lead, low, low + B0_WINDOW - 1));

    // Find two isolated stalls of one codeword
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
    b0_isolated(stalls, 600, isolated);
    note($sformatf("B0 sweep: stalls %p after the first beat, isolated %p", stalls, isolated));
    if (isolated.size() < 2 || isolated[1] - isolated[0] < 2 * B0_QUIET) begin
      fail($sformatf("core %0d shows no two isolated spill stalls at gap %0d; a clear cannot be timed against a set",
                     core, B0_AGE_GAP));
      return;
    end
    first_read = isolated[0];
    second_clear = isolated[1];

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
      reg_write(TOP_SPILL_STALL, 32'(1) << core);

      // Read against the first stall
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

  initial begin
    wait (test_started);
    if (test_name == "stress_b0") begin
      b0_stress();
      b0_age();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers_b0") begin
      test_registers();
      b0_status_each_core();
      b0_meet_sweep(B0_SWEEP_CORE);
      b0_reset_clears();
      note($sformatf("B0: %0d reads of SPILL_STALL checked against eco_out[0]", b0_status_reads));
      test_done = 1'b1;
    end
  end
