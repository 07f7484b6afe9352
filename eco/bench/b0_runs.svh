// Revision B0 runs

  // B0 register and sweep sizes
  localparam logic [15:0] TOP_SPILL_STALL = 16'h0003;
  localparam int B0_SWEEP_CORE = 2;
  localparam int B0_SWEEP_ID = SET_STRESS * 16 + 1;
  localparam int B0_SWEEP_GAP = 8;

  // Positions of the meet sweep. With codeword 1 of the stress set at gap 8 on core 2, eco_out[0] showed the
  // first stall 871 cycles after the first beat and the last at 3,285, with none before the first or in the 250
  // cycles after the last.
  localparam int B0_STALL_DISTANCE = 3285 - 871;
  // The clear before a read must end before the read's position, so the two lie more than one access apart
  // (about 140 cycles since the register port registers its pins)
  localparam int B0_READ_CLEAR = 500;
  localparam int B0_FIRST_FROM = 720;
  localparam int B0_FIRST_TO = 1000;
  localparam int B0_LAST_FROM = 3150;
  localparam int B0_LAST_TO = 3380;
  localparam int B0_AGE_GAP = 10;

  // Cycles of the last request and first beat, from the top's ports
  int unsigned b0_request_cycle = 0;
  int unsigned b0_first_beat_cycle = 0;
  logic b0_req_before = 1'b0;

  always @(posedge clk_dec) begin
    if (reg_req === 1'b1 && b0_req_before !== 1'b1) b0_request_cycle = dec_cycle;
    if (llr_valid === 1'b1 && llr_ready === 1'b1 && llr_first === 1'b1) b0_first_beat_cycle = dec_cycle;
    b0_req_before = reg_req;
  end

  // ---------------------------------------------------------------------
  // B0 tasks

  task automatic b0_write_gap(input int core, input int gap);
    reg_write(core_address(core, CORE_MODE), (32'(gap) << 8) | (32'd8 << 4) | 32'd1);
    core_gap[core] = gap;
  endtask

  task automatic b0_expect_status(input logic [31:0] want, input string what);
    reg_expect(TOP_SPILL_STALL, want, {"SPILL_STALL ", what});
  endtask

  // Send a codeword a given number of clk_dec cycles after a clk_reg edge and return the cycle of its first beat
  task automatic b0_start_codeword(input int id, input int shift, output int unsigned t0);
    int unsigned marker;
    marker = dec_cycle;
    @(posedge clk_reg);
    wait_dec(shift + 1);
    send(id);
    wait (b0_first_beat_cycle > marker);
    t0 = b0_first_beat_cycle;
  endtask

  // ---------------------------------------------------------------------
  // B0 tests

  // Stress profile: spill stalls on the two cores in use, none on the others
  task automatic b0_stress();
    reg_write(TOP_SPILL_STALL, 32'hF);
    b0_expect_status(32'h0, "before the stress run");
    test_stress();
    b0_expect_status(32'hC, "after the stress run on cores 2 and 3");
    reg_write(TOP_SPILL_STALL, 32'hC);
    b0_expect_status(32'h0, "after clearing bits 2 and 3");
  endtask

  // Aged entries: the stress table at every gap from 3 to 15, the default and the chain table at gap 3, one
  // codeword a core at its own gap, with SPILL_STALL cleared before each round and read after it.
  // At the top's ports an aged entry shows only as a set bit. At gaps of B0_AGE_GAP and more the stress table's
  // writes leave no full spill registers, so a bit set in such a round is taken as an aged entry on the port.
  task automatic b0_age_round(input int table_set, input int set, input int gaps [4], inout bit aged [4],
                              inout bit any_stall [4]);
    string table_name;
    logic [31:0] value;
    table_name = "default";
    if (table_set == TABLE_STRESS) table_name = "stress";
    if (table_set == TABLE_CHAIN) table_name = "chain";
    for (int k = 0; k < 4; k++) b0_write_gap(k, gaps[k]);
    reg_write(TOP_SPILL_STALL, 32'hF);
    for (int k = 0; k < 4; k++) steer(k, set * 16 + (k + gaps[k]) % set_size(set));
    wait_drain("B0 age round");
    reg_read(TOP_SPILL_STALL, value);
    if (value[31:4] !== 28'h0) fail($sformatf("SPILL_STALL reads %h, bits 31:4 must be 0", value));
    for (int k = 0; k < 4; k++) begin
      $display("B0 AGE %s table, gap %2d, core %0d: SPILL_STALL bit %b", table_name, gaps[k], k, value[k]);
      if (value[k] === 1'b1) any_stall[k] = 1'b1;
      if (value[k] === 1'b1 && table_set == TABLE_STRESS && gaps[k] >= B0_AGE_GAP) aged[k] = 1'b1;
    end
  endtask

  task automatic b0_age();
    int gaps [4];
    bit aged [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    bit any_stall [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    bit default_stall [4];
    note("B0: spill stalls against the gap, one codeword a core at its own gap");
    for (int k = 0; k < 4; k++) if (core_enabled[k]) disable_core(k);
    valid_percent = 100;
    ready_mode = READY_ALWAYS;

    setup_cores(4'b1111, TABLE_STRESS, 1'b1, 1'b1, 1'b0);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++) gaps[k] = 3 + (4 * round + k) % 13;
      b0_age_round(TABLE_STRESS, SET_STRESS, gaps, aged, any_stall);
    end

    // Full spill registers stall every core on the default table at gap 3, which shows that the bits are read
    gaps = '{3, 3, 3, 3};
    setup_cores(4'b1111, TABLE_DEFAULT, 1'b1, 1'b1, 1'b0);
    default_stall = '{1'b0, 1'b0, 1'b0, 1'b0};
    b0_age_round(TABLE_DEFAULT, SET_ES, gaps, aged, default_stall);
    for (int k = 0; k < 4; k++)
      if (!default_stall[k]) fail($sformatf("core %0d: SPILL_STALL bit stayed 0 on the default table at gap 3", k));
    setup_cores(4'b1111, TABLE_CHAIN, 1'b1, 1'b1, 1'b0);
    b0_age_round(TABLE_CHAIN, SET_CHAIN, gaps, aged, any_stall);
    audit(4'b1111, "B0 age stalls");

    for (int k = 0; k < 4; k++) begin
      note($sformatf("B0: core %0d, spill stall in a stress round at gap %0d or more: %0d", k, B0_AGE_GAP, aged[k]));
      if (!aged[k])
        fail($sformatf("core %0d: no spill stall at a gap of %0d or more, so no aged entry was seen to take the port",
                       k, B0_AGE_GAP));
    end
  endtask

  // Each core sets its own bit; writes of 0 keep it and a write of 1 clears it
  task automatic b0_status_each_core();
    note("B0: SPILL_STALL set, read and cleared by each core in turn");
    for (int k = 0; k < 4; k++) if (core_enabled[k]) disable_core(k);
    setup_cores(4'b1111, TABLE_STRESS, 1'b1, 1'b1, 1'b0);
    reg_write(TOP_SPILL_STALL, 32'hFFFF_FFFF);
    b0_expect_status(32'h0, "after writing all ones");
    for (int k = 0; k < 4; k++) begin
      enable_core(k);
      send(SET_STRESS * 16 + 4 + k);
      wait_drain($sformatf("B0 stress codeword on core %0d", k));
      disable_core(k);
      b0_expect_status(32'(1) << k, $sformatf("after a stress codeword on core %0d alone", k));
      reg_write(TOP_SPILL_STALL, 32'h0);
      reg_write(TOP_SPILL_STALL, ~(32'(1) << k));
      b0_expect_status(32'(1) << k, $sformatf("after writing 0 and every bit but %0d", k));
      reg_write(TOP_SPILL_STALL, 32'(1) << k);
      b0_expect_status(32'h0, $sformatf("after writing 1 to bit %0d", k));
    end
    audit(4'b1111, "B0 status bits");
  endtask

  // ---------------------------------------------------------------------
  // A clear meets a set, seen at the register port alone
  //
  // Positions count clk_dec cycles from the first beat of a codeword to the rise of reg_req. A read requested at
  // p sees a stall exactly when the stall comes before p, and a clear requested at p keeps a stall at p or later,
  // on the same scale. Stalls come in every 100 cycles while core 2 decodes, so no stall has quiet cycles on both
  // sides: reads find the first stall, which has none before it, and clears the last, which has none after it.
  // The last stall came B0_STALL_DISTANCE cycles after the first on eco_out, so the last position from which a
  // clear keeps the last stall must be B0_STALL_DISTANCE - 1 after the first from which a read sees the first.
  // A clear that wins over the set keeps it from one position less.

  int b0_lead;
  int b0_residue;

  // Wait for the clk_reg edge from which the next transfer's request rises at the first cycle from the given one,
  // or at once when the cycle may have passed
  task automatic b0_request_near(input int unsigned cycle, input string what, input bit late_ok = 1'b0);
    if (!late_ok && dec_cycle + b0_lead > cycle + 10) fail($sformatf("%s: cycle %0d already passed at %0d", what, cycle, dec_cycle));
    do @(posedge clk_reg); while (dec_cycle + b0_lead < cycle);
  endtask

  function automatic int b0_shift_for(input int position);
    return ((b0_residue - position) % 10 + 10) % 10;
  endfunction

  // Read trial: clear in the quiet cycles before the first stall, then read at the position
  task automatic b0_read_trial(input int core, input int position, output int actual, output bit seen);
    int unsigned t0;
    logic [31:0] value;
    b0_start_codeword(B0_SWEEP_ID, b0_shift_for(position), t0);
    b0_request_near(t0 + B0_READ_CLEAR, "B0 read trial clear");
    reg_write(TOP_SPILL_STALL, 32'(1) << core);
    b0_request_near(t0 + position, "B0 read trial read");
    reg_read(TOP_SPILL_STALL, value);
    actual = int'(b0_request_cycle - t0);
    seen = value[core] === 1'b1;
    wait_drain("B0 read trial");
  endtask

  // Clear trial: clear at the position, then read after the last stall
  task automatic b0_clear_trial(input int core, input int position, output int actual, output bit kept);
    int unsigned t0;
    logic [31:0] value;
    b0_start_codeword(B0_SWEEP_ID, b0_shift_for(position), t0);
    b0_request_near(t0 + position, "B0 clear trial clear");
    reg_write(TOP_SPILL_STALL, 32'(1) << core);
    actual = int'(b0_request_cycle - t0);
    b0_request_near(t0 + B0_LAST_TO + 10, "B0 clear trial read", 1'b1);
    reg_read(TOP_SPILL_STALL, value);
    kept = value[core] === 1'b1;
    wait_drain("B0 clear trial");
  endtask

  // Search positions low to high for the edge of a trial's result, both ends tried first
  task automatic b0_search(input int core, input bit reads, input int low_start, input int high_start, output int low,
                           output int high, output bit ok);
    int actual;
    int mid;
    bit value;
    bit low_value;
    low = low_start;
    high = high_start;
    ok = 1'b0;
    if (reads) b0_read_trial(core, low, actual, low_value);
    else b0_clear_trial(core, low, actual, low_value);
    if (actual != low) begin
      fail($sformatf("B0 sweep: trial for position %0d came at %0d", low, actual));
      return;
    end
    if (reads) b0_read_trial(core, high, actual, value);
    else b0_clear_trial(core, high, actual, value);
    if (actual != high || value == low_value) begin
      fail($sformatf("B0 sweep: %s at positions %0d and %0d give %0d and %0d; the stall is not between them",
                     reads ? "reads" : "clears", low, high, low_value, value));
      return;
    end
    while (high - low > 1) begin
      mid = (low + high) / 2;
      if (reads) b0_read_trial(core, mid, actual, value);
      else b0_clear_trial(core, mid, actual, value);
      if (actual <= low || actual >= high) begin
        fail($sformatf("B0 sweep: trial for position %0d came at %0d, outside %0d to %0d", mid, actual, low, high));
        return;
      end
      if (value == low_value) low = actual;
      else high = actual;
    end
    ok = 1'b1;
  endtask

  task automatic b0_meet_sweep(input int core);
    int unsigned call_cycle;
    int unsigned t0;
    int read_low;
    int read_high;
    int clear_low;
    int clear_high;
    bit read_ok;
    bit clear_ok;
    logic [31:0] value;

    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    for (int k = 0; k < 4; k++) if (core_enabled[k]) disable_core(k);
    b0_write_gap(core, B0_SWEEP_GAP);
    enable_core(core);

    // Time the register port: a request rises a fixed number of clk_dec cycles after the call's clk_reg edge
    @(posedge clk_reg);
    call_cycle = dec_cycle;
    reg_read(TOP_SPILL_STALL, value);
    b0_lead = int'(b0_request_cycle - call_cycle);

    // Take the positions' phase against clk_reg from one codeword
    b0_start_codeword(B0_SWEEP_ID, 0, t0);
    b0_request_near(t0 + B0_READ_CLEAR, "B0 sweep phase");
    reg_read(TOP_SPILL_STALL, value);
    b0_residue = int'(b0_request_cycle - t0) % 10;
    wait_drain("B0 sweep phase");
    note($sformatf("B0 sweep on core %0d at gap %0d: a request rises %0d cycles after the call, positions at %0d modulo 10",
                   core, B0_SWEEP_GAP, b0_lead, b0_residue));

    // Find the first stall with reads and the last with clears
    b0_search(core, 1'b1, B0_FIRST_FROM, B0_FIRST_TO, read_low, read_high, read_ok);
    if (!read_ok) begin
      disable_core(core);
      return;
    end
    note($sformatf("B0 sweep: a read sees the first stall from position %0d", read_high));
    b0_search(core, 1'b0, B0_LAST_FROM, B0_LAST_TO, clear_low, clear_high, clear_ok);
    if (!clear_ok) begin
      disable_core(core);
      return;
    end
    note($sformatf("B0 sweep: a clear keeps the last stall up to position %0d", clear_low));

    $display("B0 SWEEP core %0d: read at %0d sees 0, read at %0d sees 1 (first stall)", core, read_low, read_high);
    $display("B0 SWEEP core %0d: clear at %0d keeps 1, clear at %0d keeps 0 (last stall, %0d cycles later on eco_out)", core,
             clear_low, clear_high, B0_STALL_DISTANCE);
    if (clear_low - read_high == B0_STALL_DISTANCE - 1)
      note($sformatf("B0 sweep: the clear at position %0d meets the set and the bit stays set", clear_low));
    else if (clear_low - read_high == B0_STALL_DISTANCE - 2)
      fail($sformatf("B0 sweep: a clear at position %0d loses the last stall, set in its cycle; the clear won over the set",
                     clear_low + 1));
    else
      fail($sformatf("B0 sweep: the last stall is %0d positions after the first, against %0d on eco_out", clear_low - read_high + 1,
                     B0_STALL_DISTANCE));
    disable_core(core);
  endtask

  // A decoder reset clears every bit
  task automatic b0_reset_clears();
    note("B0: SPILL_STALL set by core 2, then a decoder reset");
    reg_write(TOP_SPILL_STALL, 32'hF);
    b0_write_gap(B0_SWEEP_CORE, 3);
    enable_core(B0_SWEEP_CORE);
    send(SET_STRESS * 16 + 2);
    wait_drain("B0 codeword before the reset");
    b0_expect_status(32'(1) << B0_SWEEP_CORE, "before a decoder reset");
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
      test_done = 1'b1;
    end
    wait (!test_started);
  end
