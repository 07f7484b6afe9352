// Ennis-LDPC top-level testbench

`timescale 1ns/1ps

module ldpc_tb;

  // Vector sets
  localparam int SET_ES = 0;
  localparam int SET_NOES = 1;
  localparam int SET_FAIL = 2;
  localparam int SET_STRESS = 3;
  localparam int SET_MARGIN = 4;
  localparam int SET_STRONG = 5;
  localparam int SET_CHAIN = 6;
  localparam int SETS = 7;
  localparam int TABLE_DEFAULT = 0;
  localparam int TABLE_STRESS = 1;
  localparam int TABLE_CHAIN = 2;
  localparam int TABLES = 3;
  localparam int TABLE_OTHER = -1;
  localparam int BEATS = 64;
  localparam int WORDS = 16;
  localparam int OUT_LINES = 17;

  // Register map
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_STATUS = 16'h0001;
  localparam logic [15:0] TOP_SCRATCH = 16'h0002;
  localparam logic [9:0] CORE_ENABLE = 10'h000;
  localparam logic [9:0] CORE_MODE = 10'h001;
  localparam logic [9:0] CORE_STATUS = 10'h002;
  localparam logic [9:0] CORE_CLEAR = 10'h003;
  localparam logic [9:0] CORE_ITER_CYCLES = 10'h004;
  localparam logic [9:0] CORE_DECODED = 10'h005;
  localparam logic [9:0] CORE_TABLE = 10'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] MODE_RESET = 32'h0000_0580;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_REFUSED = 32'h2;
  localparam logic [31:0] STATUS_ENABLE = 32'h4;

  // Output ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;
  localparam int READY_SWEEP = 4;
  localparam int READY_BURST = 5;

  // Limits
  localparam int MAX_ERRORS = 25;
  localparam int REG_TIMEOUT = 300;
  localparam int STALL_LIMIT = 15000;

  // Clocks and resets
  logic clk_dec = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_dec_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Stimulus
  logic llr_valid = 1'b0;
  logic llr_first = 1'b0;
  logic [159:0] llr_data = '0;
  logic out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [255:0] tx_in = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;

  // Responses
  wire llr_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  wire out_fail;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [255:0] tx_out;
  wire [19:0] scan_out;

  ldpc_top dut (
    .clk_dec(clk_dec),
    .clk_tx(clk_tx),
    .clk_reg(clk_reg),
    .rst_dec_n(rst_dec_n),
    .rst_tx_n(rst_tx_n),
    .rst_reg_n(rst_reg_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_first(llr_first),
    .llr_data(llr_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_fail(out_fail),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tx_in(tx_in),
    .tx_out(tx_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  string power_up = "";
  real power_up_reg_at = 0.0;
  int errors = 0;
  real watchdog_us = 200.0;
  bit watchdog_armed = 1'b0;
  bit test_started = 1'b0;
  bit test_done = 1'b0;
  real dec_period = 1.0;
  real tx_period = 1.3563;
  real reg_period = 10.0;
  real dec_skew = 0.2;
  real tx_skew = 0.27;
  real reg_skew = 2.0;

  // Vectors
  logic [159:0] llr_all [0:SETS * 16 * BEATS - 1];
  logic [63:0] out_all [0:SETS * 16 * OUT_LINES - 1];
  logic [31:0] table_all [0:TABLES * 17 - 1];

  // Receiver
  int expected [$];
  int word_index = 0;
  int words_taken = 0;
  int beats_taken = 0;
  int codewords_done = 0;
  int decoded_since_reset = 0;
  int failed_since_reset = 0;
  real done_time [$];
  int dec_resets_acted = 0;
  int unsigned dec_cycle = 0;
  logic [15:0] dec_reset_history = 16'h0;
  bit dec_checking = 1'b0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic held_fail = 1'b0;
  int unexpected_words = 0;
  int bad_words = 0;
  int bad_word = 0;
  int unsigned bad_cycle = 0;
  logic [63:0] bad_got = '0;
  logic [63:0] bad_want = '0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_words = 16;
  int ready_low_cycles = 0;
  int offer_age = 0;
  int next_offer_age = 0;
  int burst_left = 0;
  bit burst_level = 1'b1;
  int sweep_combos = 24;
  int taken_at_age [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int unsigned take_cycle [$];
  int release_checks = 0;

  // LLR sender
  int job_id [$];
  int job_begin [$];
  int job_end [$];
  bit job_first [$];
  bit sender_busy = 1'b0;
  bit llr_cut = 1'b0;
  int valid_percent = 100;

  // Register port
  int unsigned reg_cycle = 0;
  logic [15:0] reg_reset_history = 16'h0;
  bit reg_checking = 1'b0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  real dec_reset_at = -1.0e9;
  real dec_fall_at = -1.0e9;
  real dec_release_at = -1.0e9;
  real req_rose_at = 0.0;
  int waits_checked = 0;
  real wait_shortest = 1.0e9;
  bit reg_abandon = 1'b0;
  real reg_edge_at = -1.0;
  int transfer_dec_cycles = 0;
  int reg_accesses = 0;

  // Transmit path
  int unsigned tx_cycle = 0;
  logic [15:0] tx_reset_history = 16'h0;
  logic [255:0] tx_stage1 = '0;
  logic [255:0] tx_stage2 = '0;
  bit tx_model_valid = 1'b0;
  int tx_checked = 0;

  // Core bookkeeping
  bit core_enabled [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int core_gap [4] = '{5, 5, 5, 5};
  int core_table [4] = '{TABLE_OTHER, TABLE_OTHER, TABLE_OTHER, TABLE_OTHER};
  bit iter_cleared [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int iteration_max = 0;

  // ---------------------------------------------------------------------
  // Reporting

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s: t=%0.3f ns, clk_dec cycle %0d: %s", test_name, $realtime, dec_cycle, what);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string what);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, what);
  endtask

  function automatic string cw_name(input int id);
    string set;
    case (id / 16)
      SET_ES: set = "default_es";
      SET_NOES: set = "default_noes";
      SET_FAIL: set = "default_fail";
      SET_STRESS: set = "stress_es";
      SET_MARGIN: set = "margin_es";
      SET_STRONG: set = "strong_noes";
      default: set = "chain_es";
    endcase
    return $sformatf("%s#%0d", set, id % 16);
  endfunction

  function automatic int set_size(input int set);
    case (set)
      SET_FAIL, SET_CHAIN: return 3;
      SET_STRESS, SET_MARGIN: return 8;
      SET_STRONG: return 2;
      default: return 16;
    endcase
  endfunction

  function automatic logic [159:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_sample();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic expected_fail(input int id);
    return out_all[id * OUT_LINES + WORDS][0];
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) dec_period = text.atoreal();
    if (dec_period <= 0.0) dec_period = 1.0;
    dec_skew = dec_period / 5.0;
    forever #(dec_period / 2.0) clk_dec = ~clk_dec;
  end

  initial begin
    #0.211;
    forever #(tx_period / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    string text;
    if ($value$plusargs("reg_period_ns=%s", text)) reg_period = text.atoreal();
    if (reg_period <= 0.0) reg_period = 10.0;
    reg_skew = reg_period / 5.0;
    #2.0;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // ---------------------------------------------------------------------
  // Decoder-side monitor, receiver and out_ready driver

  task automatic flush_after_reset();
    if (expected.size() != 0 || word_index != 0)
      note($sformatf("decoder reset drops %0d codewords, %0d words of the leaving one taken", expected.size(), word_index));
    if (expected.size() != 0) report_codeword(expected[0]);
    expected.delete();
    word_index = 0;
    llr_cut = 1'b1;
    decoded_since_reset = 0;
    failed_since_reset = 0;
    dec_resets_acted++;
    for (int k = 0; k < 4; k++) begin
      core_enabled[k] = 1'b0;
      iter_cleared[k] = 1'b0;
    end
  endtask

  // Report a codeword's wrong words once, with the first of them
  task automatic report_codeword(input int id);
    if (bad_words != 0)
      fail($sformatf("%s: %0d of its words differ from the model; first word %0d at clk_dec cycle %0d is %h, expected %h (diff %h)",
                     cw_name(id), bad_words, bad_word, bad_cycle, bad_got, bad_want, bad_got ^ bad_want));
    bad_words = 0;
  endtask

  task automatic take_word();
    int id;
    logic [63:0] want;
    if (expected.size() == 0) begin
      unexpected_words++;
      if (unexpected_words <= 4)
        fail($sformatf("out_data %h (out_last %b) taken while no codeword is outstanding", out_data, out_last));
      return;
    end
    id = expected[0];
    want = out_all[id * OUT_LINES + word_index];
    if (out_data !== want) begin
      if (bad_words == 0) begin
        bad_word = word_index;
        bad_cycle = dec_cycle;
        bad_got = out_data;
        bad_want = want;
      end
      bad_words++;
    end
    if (out_last !== (word_index == WORDS - 1))
      fail($sformatf("out_last is %b on word %0d of %s", out_last, word_index, cw_name(id)));
    if (out_last === 1'b1 && out_fail !== expected_fail(id))
      fail($sformatf("out_fail is %b on the last word of %s, expected %b", out_fail, cw_name(id), expected_fail(id)));
    words_taken++;
    word_index++;
    taken_at_age[offer_age < 7 ? offer_age : 7]++;
    take_cycle.push_back(dec_cycle);
    if (take_cycle.size() > 8) void'(take_cycle.pop_front());
    if (word_index == WORDS || out_last === 1'b1) begin
      report_codeword(id);
      expected.pop_front();
      word_index = 0;
      codewords_done++;
      decoded_since_reset++;
      if (expected_fail(id)) failed_since_reset++;
      done_time.push_back($realtime);
    end
  endtask

  always @(posedge clk_dec) begin
    bit in_reset;
    bit near_reset;
    dec_cycle++;
    dec_reset_history = {dec_reset_history[14:0], rst_dec_n !== 1'b1};
    in_reset = dec_reset_history[2] && dec_reset_history[3];
    near_reset = |dec_reset_history[4:0];
    if (dec_reset_history[3]) dec_checking = 1'b1;

    // Count the cycles that the current word has been offered
    if (out_valid !== 1'b1) offer_age = 0;
    else if (!held_valid) offer_age = 0;
    else offer_age++;
    next_offer_age = (out_valid === 1'b1 && out_ready !== 1'b1) ? offer_age + 1 : 0;

    if (dec_checking) begin
      // Start a new frame once the reset has acted
      if (dec_reset_history[3] && !dec_reset_history[4]) flush_after_reset();

      // Check the handshake outputs
      if ($isunknown(llr_ready)) fail("llr_ready is unknown");
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_valid === 1'b1 && $isunknown({out_data, out_last, out_fail}))
        fail($sformatf("out_data/out_last/out_fail unknown while out_valid: %h %b %b", out_data, out_last, out_fail));
      if (in_reset && llr_ready !== 1'b0) fail("llr_ready is 1 during the decoder reset");
      if (in_reset && out_valid !== 1'b0) fail("out_valid is 1 during the decoder reset");

      // Check that an offered word holds until taken
      if (held_valid && !near_reset) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell before word %0d was taken", word_index));
        else if (out_data !== held_data || out_last !== held_last || out_fail !== held_fail)
          fail($sformatf("offered word changed before it was taken: %h %b %b became %h %b %b",
                         held_data, held_last, held_fail, out_data, out_last, out_fail));
      end
      if (out_valid === 1'b1 && out_last !== 1'b1 && out_fail !== 1'b0)
        fail($sformatf("out_fail is 1 on a word without out_last (word %0d)", word_index));
      if (out_valid === 1'b1 && expected.size() == 0 && !near_reset && unexpected_words == 0)
        fail($sformatf("out_valid is 1 with no codeword outstanding (out_data %h, out_last %b)", out_data, out_last));

      // Take words and count beats
      if (out_valid === 1'b1 && out_ready === 1'b1) take_word();
      if (llr_valid === 1'b1 && llr_ready === 1'b1) beats_taken++;
      held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
      held_last = out_last;
      held_fail = out_fail;
    end
  end

  // Drop out_ready for a window of a word's offer: combination c starts at age c % 4 and lasts 1 + c / 4 cycles
  function automatic bit ready_in_sweep(input int age, input int combo);
    int start;
    int length;
    start = combo % 4;
    length = 1 + combo / 4;
    return !(age >= start && age < start + length);
  endfunction

  // Alternate runs of 1 and 0, with an occasional stall of up to 150 cycles
  function automatic bit ready_in_burst();
    int pick;
    if (burst_left == 0) begin
      burst_level = !burst_level;
      pick = $urandom_range(99);
      if (burst_level) burst_left = $urandom_range(1, 6);
      else if (pick < 70) burst_left = $urandom_range(1, 3);
      else if (pick < 95) burst_left = $urandom_range(4, 12);
      else burst_left = $urandom_range(40, 150);
    end
    burst_left--;
    return burst_level;
  endfunction

  // Drive out_ready a fifth of a cycle after each edge
  initial begin : ready_driver
    forever begin
      @(posedge clk_dec);
      #(dec_skew);
      case (ready_mode)
        READY_ALWAYS: out_ready = 1'b1;
        READY_HOLD: out_ready = 1'b0;
        READY_RANDOM: out_ready = $urandom_range(99) < ready_percent;
        READY_SWEEP: out_ready = ready_in_sweep(next_offer_age, words_taken % sweep_combos);
        READY_BURST: out_ready = ready_in_burst();
        default: out_ready = word_index < ready_words;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Register-side monitor

  always @(posedge clk_reg) begin
    bit in_reset;
    bit excused;
    reg_cycle++;
    reg_reset_history = {reg_reset_history[14:0], rst_reg_n !== 1'b1};
    in_reset = reg_reset_history[2] && reg_reset_history[3];
    if (reg_reset_history[3]) reg_checking = 1'b1;

    if (reg_checking) begin
      // Excuse edges next to a reset, where the handshake may be cut
      excused = |reg_reset_history[4:0] || ($realtime - dec_reset_at) < 40.0 * reg_period;
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (in_reset && reg_ack !== 1'b0) fail("reg_ack is 1 during the register reset");
      if (reg_ack === 1'b1 && reg_req === 1'b1 && reg_we === 1'b0 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata %h unknown while reg_ack answers a read of %h", reg_rdata, reg_addr));
      if (reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1", rdata_before, reg_rdata));
      if (reg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1 && !(|reg_reset_history[4:0]))
        fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1 && !excused)
        fail("reg_ack fell while reg_req was still 1");

      // A request that waited through a decoder reset is taken 47 clk_dec cycles after the reset ends,
      // and its acknowledge then passes the two-flop synchronizer.
      // The port holds a request one clk_reg cycle after the edge that samples reg_req. Where rst_dec_n fell
      // before that, the decoder reset acts no later than the synchronized request arrives, so the request
      // must wait. A request held earlier may have been answered before the reset acted.
      if (reg_ack === 1'b1 && ack_before === 1'b0 && rst_dec_n === 1'b1 && dec_release_at > req_rose_at
          && dec_fall_at <= req_rose_at + reg_period) begin
        waits_checked++;
        if ($realtime - dec_release_at < wait_shortest) wait_shortest = $realtime - dec_release_at;
        if ($realtime - dec_release_at < 47.0 * dec_period + reg_period)
          fail($sformatf("reg_ack rose %0.1f ns after rst_dec_n rose, for a request raised before; it may not rise before %0.1f ns",
                         $realtime - dec_release_at, 47.0 * dec_period + reg_period));
      end
    end
    if (reg_req === 1'b1 && req_before !== 1'b1) req_rose_at = $realtime;
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // ---------------------------------------------------------------------
  // Transmit path: model two cleared stages and drive fresh samples

  always @(posedge clk_tx) begin
    tx_cycle++;
    tx_reset_history = {tx_reset_history[14:0], rst_tx_n !== 1'b1};
    if (tx_model_valid) begin
      tx_checked++;
      if (tx_out !== tx_stage2)
        fail($sformatf("tx_out at clk_tx cycle %0d is %h, expected %h", tx_cycle, tx_out, tx_stage2));
    end
    if (tx_reset_history[2]) begin
      tx_stage2 = '0;
      tx_stage1 = '0;
      tx_model_valid = 1'b1;
    end else begin
      tx_stage2 = tx_stage1;
      tx_stage1 = tx_in;
    end
  end

  initial begin : sample_driver
    forever begin
      @(posedge clk_tx);
      #(tx_skew);
      tx_in = random_sample();
    end
  end

  // ---------------------------------------------------------------------
  // LLR sender

  task automatic send(input int id, input int first_beat = 0, input int last_beat = BEATS, input bit with_first = 1'b1);
    job_id.push_back(id);
    job_begin.push_back(first_beat);
    job_end.push_back(last_beat);
    job_first.push_back(with_first);
  endtask

  task automatic pause_sender(input int cycles);
    send(-1, cycles, 0, 1'b0);
  endtask

  task automatic send_set(input int set, input int count, input int start = 0);
    for (int i = 0; i < count; i++) send(set * 16 + (start + i) % set_size(set));
  endtask

  // Drive beats a fifth of a cycle after the edge at which the previous one was taken
  initial begin : sender
    int id;
    int first_beat;
    int last_beat;
    bit marked;
    @(posedge clk_dec);
    #(dec_skew);
    forever begin
      if (job_id.size() == 0) begin
        llr_valid = 1'b0;
        llr_first = 1'($urandom_range(1));
        llr_data = random_beat();
        @(posedge clk_dec);
        #(dec_skew);
      end else begin
        id = job_id.pop_front();
        first_beat = job_begin.pop_front();
        last_beat = job_end.pop_front();
        marked = job_first.pop_front();
        sender_busy = 1'b1;

        // A negative job holds llr_valid at 0 for job_begin cycles
        if (id < 0) repeat (first_beat) begin
          llr_valid = 1'b0;
          llr_first = 1'($urandom_range(1));
          llr_data = random_beat();
          @(posedge clk_dec);
          #(dec_skew);
        end
        for (int beat = first_beat; beat < last_beat; beat++) begin
          while ($urandom_range(99) >= valid_percent) begin
            llr_valid = 1'b0;
            llr_first = 1'($urandom_range(1));
            llr_data = random_beat();
            @(posedge clk_dec);
            #(dec_skew);
          end
          llr_valid = 1'b1;
          llr_first = marked && beat == 0;
          llr_data = llr_all[id * BEATS + beat];
          do @(posedge clk_dec); while (llr_ready !== 1'b1);
          if (marked && beat == 0) llr_cut = 1'b0;
          #(dec_skew);
        end
        if (marked && first_beat == 0 && last_beat == BEATS && !llr_cut) expected.push_back(id);
        sender_busy = 1'b0;
      end
    end
  end

  function automatic bit sender_idle();
    return job_id.size() == 0 && !sender_busy;
  endfunction

  // ---------------------------------------------------------------------
  // Register port master

  task automatic reg_transfer(input bit we, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit acked);
    int n;
    int started;
    acked = 1'b0;
    rdata = '0;

    // Mark a table written entry by entry as no profile, until write_table loads a whole one
    if (we && address[15:12] >= 4'd1 && address[15:12] <= 4'd4 && address[11:4] == 8'h01)
      core_table[int'(address[15:12]) - 1] = TABLE_OTHER;
    if ($realtime != reg_edge_at) @(posedge clk_reg);
    n = 0;
    while (reg_ack !== 1'b0 && n < REG_TIMEOUT) begin
      @(posedge clk_reg);
      n++;
    end
    if (n >= REG_TIMEOUT) begin
      fail($sformatf("reg_ack stays 1 before a request to %h", address));
      return;
    end

    // Raise the request with stable fields
    #(reg_skew);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    started = dec_cycle;
    n = 0;
    forever begin
      @(posedge clk_reg);
      n++;
      if (reg_ack === 1'b1 || reg_abandon || n >= REG_TIMEOUT) break;
    end
    if (reg_ack === 1'b1) begin
      acked = 1'b1;
      rdata = reg_rdata;
    end else if (!reg_abandon) begin
      fail($sformatf("no reg_ack within %0d clk_reg cycles for %s %h", REG_TIMEOUT, we ? "write to" : "read of", address));
    end

    // Drop the request and scramble the fields
    #(reg_skew);
    reg_req = 1'b0;
    reg_we = 1'($urandom_range(1));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    n = 0;
    do begin
      @(posedge clk_reg);
      n++;
    end while (reg_ack !== 1'b0 && n < REG_TIMEOUT);
    if (n >= REG_TIMEOUT) fail($sformatf("reg_ack does not fall after the access to %h", address));
    reg_edge_at = $realtime;
    transfer_dec_cycles = dec_cycle - started;
    reg_accesses++;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_transfer(1'b1, address, data, unused, acked);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    reg_transfer(1'b0, address, '0, data, acked);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  function automatic logic [15:0] core_address(input int core, input logic [9:0] offset);
    return 16'((core + 1) << 12) | 16'(offset);
  endfunction

  // ---------------------------------------------------------------------
  // Resets

  task automatic pulse_dec_reset(input int cycles);
    @(negedge clk_dec);
    rst_dec_n = 1'b0;
    dec_reset_at = $realtime;
    repeat (cycles) @(negedge clk_dec);
    rst_dec_n = 1'b1;
    dec_reset_at = $realtime;
  endtask

  // Note the decoder reset's edges wherever they come from
  always @(negedge rst_dec_n) dec_fall_at = $realtime;
  always @(posedge rst_dec_n) dec_release_at = $realtime;

  task automatic pulse_reg_reset(input int cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  task automatic pulse_tx_reset(input int cycles);
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    repeat (cycles) @(negedge clk_tx);
    rst_tx_n = 1'b1;
  endtask

  task automatic pulse_all_resets();
    fork
      pulse_dec_reset(8);
      pulse_tx_reset(8);
      pulse_reg_reset(8);
    join
  endtask

  // Power-up resets, all low from time 0 as a power-on reset holds them. rst_tx_n and rst_reg_n are released
  // after 8 cycles of their clocks, and rst_dec_n after 8 clk_dec cycles, with rst_reg_n, or 8 clk_dec cycles after it.
  task automatic power_up_resets(input string order);
    note($sformatf("power-up resets, %s", order));
    fork
      begin repeat (8) @(negedge clk_tx); rst_tx_n = 1'b1; end
      begin repeat (8) @(negedge clk_reg); rst_reg_n = 1'b1; power_up_reg_at = $realtime; end
      begin
        case (order)
          "dec_first": repeat (8) @(negedge clk_dec);
          "together": repeat (8) @(negedge clk_reg);
          default: begin
            wait (rst_reg_n === 1'b1);
            repeat (8) @(negedge clk_dec);
          end
        endcase
        rst_dec_n = 1'b1;
        dec_reset_at = $realtime;
      end
    join
    note($sformatf("power-up resets released: rst_reg_n at %0.1f ns, rst_dec_n at %0.1f ns", power_up_reg_at, dec_reset_at));
  endtask

  // ---------------------------------------------------------------------
  // Core set-up

  task automatic write_table(input int core, input int table_set);
    for (int i = 0; i < 16; i++) reg_write(core_address(core, CORE_TABLE + 10'(i)), table_all[table_set * 17 + i]);
    core_table[core] = table_set;
  endtask

  function automatic logic [31:0] mode_value(input int table_set, input bit early_stop);
    return (table_all[table_set * 17 + 16] << 8) | (32'd8 << 4) | 32'(early_stop);
  endfunction

  task automatic write_mode(input int core, input int table_set, input bit early_stop);
    reg_write(core_address(core, CORE_MODE), mode_value(table_set, early_stop));
    core_gap[core] = int'(table_all[table_set * 17 + 16]);
  endtask

  task automatic enable_core(input int core);
    reg_write(core_address(core, CORE_ENABLE), 32'h1);
    core_enabled[core] = 1'b1;
  endtask

  task automatic disable_core(input int core);
    reg_write(core_address(core, CORE_ENABLE), 32'h0);
    core_enabled[core] = 1'b0;
  endtask

  // Give one codeword to one core, enabled alone until the codeword is in transfer
  task automatic steer(input int core, input int id);
    int base;
    base = beats_taken;
    enable_core(core);
    send(id);
    wait (beats_taken >= base + BEATS);
    wait_dec(600);
    disable_core(core);
  endtask

  // Program each core, then enable it, so the first can start while the others are set up
  task automatic setup_cores(input logic [3:0] cores, input int table_set, input bit early_stop,
                             input bit tables = 1'b1, input bit enable = 1'b1);
    for (int k = 0; k < 4; k++)
      if (cores[k]) begin
        if (tables) write_table(k, table_set);
        write_mode(k, table_set, early_stop);
        reg_expect(core_address(k, CORE_MODE), mode_value(table_set, early_stop), "MODE after set-up");
        if (tables)
          reg_expect(core_address(k, CORE_TABLE + 10'd15), table_all[table_set * 17 + 15], "last TABLE entry after set-up");
        if (enable) enable_core(k);
      end
    note($sformatf("cores %b %s, %s table, early stop %0d", cores, enable ? "enabled" : "programmed",
                   table_set == TABLE_CHAIN ? "chain" : table_set == TABLE_STRESS ? "stress" : "default", early_stop));
  endtask

  // ---------------------------------------------------------------------
  // Waits and checks

  task automatic wait_dec(input int cycles);
    repeat (cycles) @(posedge clk_dec);
  endtask

  task automatic wait_drain(input string what);
    int idle;
    int seen_words;
    int seen_beats;
    idle = 0;
    seen_words = words_taken;
    seen_beats = beats_taken;
    while (!sender_idle() || expected.size() != 0) begin
      @(posedge clk_dec);
      if (words_taken != seen_words || beats_taken != seen_beats) begin
        idle = 0;
        seen_words = words_taken;
        seen_beats = beats_taken;
      end else begin
        idle++;
      end
      if (idle > STALL_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d codewords outstanding (word %0d of the first), %0d jobs queued",
                       what, STALL_LIMIT, expected.size(), word_index, job_id.size()));
        return;
      end
    end
    note($sformatf("%s: drained, %0d codewords decoded so far", what, codewords_done));
  endtask

  task automatic wait_quiet_output(input int cycles, input string what);
    int seen;
    seen = words_taken;
    wait_dec(cycles);
    if (words_taken != seen || unexpected_words != 0)
      fail($sformatf("%s: %0d words came out while none were due", what, words_taken - seen));
  endtask

  task automatic wait_core_idle(input int core, input int limit_us);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      reg_read(core_address(core, CORE_STATUS), status);
      if (status[0] === 1'b1) break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("core %0d not idle after %0d us (STATUS %h)", core, limit_us, status));
        break;
      end
      wait_dec(200);
    end
  endtask

  task automatic check_iter_cycles(input int core, input logic [31:0] value, input bit decoded_any);
    int low;
    int high;
    int gap;
    gap = core_gap[core] < 3 ? 3 : core_gap[core];
    low = 64 * (4 + gap) - 2;
    high = 4 * 64 * (4 + gap);

    // Hold both profiles to the specification's 640 cycles in every mode, early stop included
    if ((core_table[core] == TABLE_DEFAULT && gap <= 5) || (core_table[core] == TABLE_STRESS && gap == 3)) high = 640;
    if (!decoded_any) begin
      if (value !== 32'h0) fail($sformatf("core %0d ITER_CYCLES is %0d with no codeword since the clear", core, value));
    end else if (value[31:16] !== 16'h0 || value < low || value > high) begin
      fail($sformatf("core %0d ITER_CYCLES is %0d, outside %0d to %0d for gap %0d", core, value, low, high, gap));
    end
    if (value[15:0] > iteration_max) iteration_max = value[15:0];
  endtask

  // Read the counters of the used cores and the top status at a quiet moment
  task automatic audit(input logic [3:0] cores, input string what);
    logic [31:0] value;
    logic [31:0] cycles;
    int decoded;
    int failed;
    decoded = 0;
    failed = 0;
    reg_expect(TOP_STATUS, 32'h0, {what, ", top STATUS with nothing queued"});
    for (int k = 0; k < 4; k++) begin
      if (!cores[k]) continue;
      reg_expect(core_address(k, CORE_STATUS), STATUS_IDLE | (core_enabled[k] ? STATUS_ENABLE : 32'h0),
                 $sformatf("%s, core %0d STATUS", what, k));
      reg_read(core_address(k, CORE_DECODED), value);
      decoded += value[15:0];
      failed += value[31:16];
      if (value[31:16] > value[15:0]) fail($sformatf("%s: core %0d DECODED %h counts more failures than codewords", what, k, value));
      if (!iter_cleared[k]) begin
        reg_read(core_address(k, CORE_ITER_CYCLES), cycles);
        check_iter_cycles(k, cycles, value[15:0] != 0);
      end
    end
    if (decoded != decoded_since_reset || failed != failed_since_reset)
      fail($sformatf("%s: DECODED sums to %0d codewords, %0d failed; the output gave %0d, %0d failed",
                     what, decoded, failed, decoded_since_reset, failed_since_reset));
    note($sformatf("%s: audit done, %0d codewords, %0d failed", what, decoded, failed));
  endtask

  // Check the values that a decoder reset leaves in the top and in the given cores
  task automatic check_after_dec_reset(input logic [3:0] cores, input string what, input logic [31:0] scratch);
    reg_expect(TOP_SCRATCH, scratch, {what, ", SCRATCH"});
    for (int k = 0; k < 4; k++) begin
      if (!cores[k]) continue;
      reg_expect(core_address(k, CORE_ENABLE), 32'h0, $sformatf("%s, core %0d ENABLE", what, k));
      reg_expect(core_address(k, CORE_MODE), MODE_RESET, $sformatf("%s, core %0d MODE", what, k));
      reg_expect(core_address(k, CORE_STATUS), STATUS_IDLE, $sformatf("%s, core %0d STATUS", what, k));
      reg_expect(core_address(k, CORE_DECODED), 32'h0, $sformatf("%s, core %0d DECODED", what, k));
      reg_expect(core_address(k, CORE_ITER_CYCLES), 32'h0, $sformatf("%s, core %0d ITER_CYCLES", what, k));
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int n;
    real rate;
    note("four cores, default_noes, back-to-back LLRs, out_ready held at 1");
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    send_set(SET_NOES, 28);
    setup_cores(4'b1111, TABLE_DEFAULT, 1'b0);
    wait_drain("workload");
    audit(4'b1111, "workload");

    // Rate over three whole rounds of the four cores, from codeword 8 to codeword 20.
    // The first two rounds start from a full queue and the last ends with no codeword behind it, so they finish
    // out of step, and a window that touches them overstates the sustained rate.
    n = done_time.size();
    if (n != 28) begin
      fail($sformatf("%0d codewords completed, expected 28", n));
    end else begin
      rate = 12 * 1024.0 / ((done_time[20] - done_time[8]) / 1000.0);
      note($sformatf("steady window: codewords 8 to 20, %0.1f ns", done_time[20] - done_time[8]));
      $display("FIGURE info_mbps %0.1f", rate);
      if (rate < 800.0) fail($sformatf("information rate %0.1f Mb/s, the specification asks for 800", rate));
    end
    $display("FIGURE iteration_cycles %0d", iteration_max);
    if (iteration_max > 640) fail($sformatf("longest iteration %0d cycles, the specification allows 640", iteration_max));
  endtask

  task automatic test_early_stop();
    note("one codeword then idle, with cores 1 and 2 enabled");
    ready_mode = READY_ALWAYS;
    setup_cores(4'b0110, TABLE_DEFAULT, 1'b1);
    send(SET_ES * 16 + 1);
    wait_drain("single codeword");
    wait_quiet_output(600, "after the single codeword");
    reg_expect(core_address(1, CORE_DECODED), 32'h1, "single codeword goes to the lowest-numbered ready core");
    reg_expect(core_address(2, CORE_DECODED), 32'h0, "single codeword, core 2 DECODED");

    // Decode with gaps in llr_valid, two of the words failing
    note("default_es with gaps in llr_valid");
    valid_percent = 60;
    send(SET_ES * 16 + 0);
    send(SET_ES * 16 + 6);
    send(SET_ES * 16 + 3);
    send(SET_ES * 16 + 4);
    wait_drain("early stop");
    audit(4'b0110, "early stop");
  endtask

  task automatic test_fail();
    int order[4] = '{0, 1, 3, 4};
    int failing;
    note("default_fail: a failing codeword on each core, then a good one");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    setup_cores(4'b1111, TABLE_DEFAULT, 1'b1, 1'b1, 1'b0);

    // Steer failing codeword order[k] to core k
    for (int k = 0; k < 4; k++) steer(k, SET_FAIL * 16 + order[k]);
    enable_core(0);
    send(SET_FAIL * 16 + 2);
    wait_drain("fail");
    if (failed_since_reset != 4) fail($sformatf("%0d failed codewords seen, expected 4", failed_since_reset));
    audit(4'b1111, "fail");

    // Give each core a word at the threshold and a word that fails with strong LLRs
    note("margin_es: a threshold word and a strong failing word on each core");
    disable_core(0);
    failing = failed_since_reset;
    for (int k = 0; k < 4; k++) begin
      steer(k, SET_MARGIN * 16 + k);
      steer(k, SET_MARGIN * 16 + 4 + k);
      failing += int'(expected_fail(SET_MARGIN * 16 + k)) + int'(expected_fail(SET_MARGIN * 16 + 4 + k));
    end
    wait_drain("margin");
    if (failed_since_reset != failing)
      fail($sformatf("%0d failed codewords seen, expected %0d", failed_since_reset, failing));
    audit(4'b1111, "margin");
  endtask

  task automatic test_chain();
    note("strong_noes on core 3 without early stop, then the chain table on core 2");
    valid_percent = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // Saturate the message sums on core 3
    setup_cores(4'b1000, TABLE_DEFAULT, 1'b0, 1'b1, 1'b0);
    steer(3, SET_STRONG * 16 + 0);
    steer(3, SET_STRONG * 16 + 1);

    // Wait for posteriors at every layer change, with the gap written below 3
    setup_cores(4'b0100, TABLE_CHAIN, 1'b1);
    send_set(SET_CHAIN, 3);
    wait_drain("chain");
    audit(4'b1100, "chain");
  endtask

  task automatic test_stress();
    note("stress table on cores 2 and 3, stress_es, random out_ready");
    valid_percent = 80;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send_set(SET_STRESS, 8);
    setup_cores(4'b1100, TABLE_STRESS, 1'b1);
    wait_drain("stress");
    audit(4'b1100, "stress");
  endtask

  // Hold out_ready at 0 until the slice and the buffer hold words of one codeword, then raise it: the held word,
  // the skid entry's word and the word that the buffer had waiting must leave at three consecutive edges
  task automatic check_release(input int stall);
    int unsigned raised;
    int base;
    int n;
    ready_mode = READY_HOLD;
    wait_dec(stall);
    if (!(out_valid === 1'b1 && word_index <= WORDS - 3)) begin
      ready_mode = READY_ALWAYS;
      wait_dec(4);
      return;
    end
    base = words_taken;
    @(posedge clk_dec);
    #(dec_skew / 2.0);
    raised = dec_cycle + 1;
    ready_mode = READY_ALWAYS;
    n = 0;
    while (words_taken < base + 3 && n < 20) begin
      @(posedge clk_dec);
      n++;
    end
    ready_mode = READY_HOLD;
    if (words_taken < base + 3) begin
      fail($sformatf("only %0d words left within 20 cycles of out_ready rising after a stall of %0d cycles", words_taken - base, stall));
    end else begin
      n = take_cycle.size();
      release_checks++;
      if (take_cycle[n - 3] != raised || take_cycle[n - 2] != raised + 1 || take_cycle[n - 1] != raised + 2)
        fail($sformatf("after a stall of %0d cycles the three waiting words left %0d, %0d and %0d cycles after out_ready rose, expected 0, 1 and 2",
                       stall, take_cycle[n - 3] - raised, take_cycle[n - 2] - raised, take_cycle[n - 1] - raised));
    end
  endtask

  task automatic test_backpressure();
    int quick [13] = '{0, 1, 2, 3, 4, 5, 7, 8, 10, 11, 13, 14, 15};
    logic [31:0] status;
    logic [31:0] value;
    int held;
    real start;
    note("queue fills with no core enabled, then reorder slots fill with out_ready at 0");
    valid_percent = 100;
    ready_mode = READY_HOLD;
    for (int i = 0; i < 27; i++) send(SET_ES * 16 + quick[i % 13]);
    setup_cores(4'b1111, TABLE_DEFAULT, 1'b1, 1'b1, 1'b0);

    // Check the full queue.
    // llr_ready follows the queue one cycle late, so a sender that keeps llr_valid at 1 transfers two beats
    // of the twelfth codeword after the eleventh ends, and the input slice holds them.
    wait (beats_taken >= 11 * BEATS);
    wait_dec(300);
    if (beats_taken != 11 * BEATS + 2)
      fail($sformatf("%0d beats taken with no core enabled, expected %0d (eleven codewords and two beats in the input slice)",
                     beats_taken, 11 * BEATS + 2));
    if (llr_ready !== 1'b0) fail("llr_ready is 1 with eleven codewords queued");
    reg_expect(TOP_STATUS, 32'd11, "top STATUS with eleven codewords queued and no core enabled");
    if (words_taken != 0 || out_valid !== 1'b0) fail("output appeared with no core enabled");
    note("queue full with eleven codewords");

    // Fill the reorder slots
    for (int k = 0; k < 4; k++) enable_core(k);
    start = $realtime;
    forever begin
      wait_dec(500);
      reg_read(TOP_STATUS, status);
      if (status === {23'h0, 5'd16, 4'd11}) break;
      if ($realtime - start > 30000.0) begin
        fail($sformatf("top STATUS is %h after 30 us with out_ready at 0, expected 16 slots and 11 queued", status));
        break;
      end
    end
    held = beats_taken;
    for (int quiet = 0; quiet < 600; quiet++) begin
      @(posedge clk_dec);
      if (beats_taken != held) begin
        held = beats_taken;
        quiet = 0;
      end
    end
    // Accept one codeword counted twice, holding a slot while still in transfer from the queue; with 26 codewords
    // in the block the input slice holds two beats of the last one
    if (beats_taken != 27 * BEATS && beats_taken != 26 * BEATS + 2)
      fail($sformatf("%0d beats taken with the block full, expected 27 codewords or 26 and two beats (16 slots and 11 queued)",
                     beats_taken));
    for (int k = 0; k < 4; k++) begin
      reg_read(core_address(k, CORE_STATUS), value);
      note($sformatf("core %0d STATUS %h with the block full", k, value));
    end
    if (llr_ready !== 1'b0) fail("llr_ready is 1 with the block full");
    if (out_valid !== 1'b1) fail("out_valid is 0 with sixteen decoded codewords waiting");
    note($sformatf("block full: %0d codewords taken, STATUS %h", beats_taken / BEATS, status));

    // Release the full block after stalls of several lengths
    for (int i = 0; i < 12; i++) check_release(6 + 3 * i);
    note($sformatf("%0d releases after a stall checked", release_checks));
    if (release_checks < 8) fail($sformatf("only %0d of 12 releases after a stall found three words waiting", release_checks));

    // Drain with out_ready dropped at each age of a word, then in bursts, then at random
    note($sformatf("draining with out_ready dropped at every offset and length of a %0d-step sweep", sweep_combos));
    ready_mode = READY_SWEEP;
    wait (words_taken >= 8 * sweep_combos || expected.size() == 0);
    note($sformatf("%0d words taken; draining with bursts of out_ready and stalls of up to 150 cycles", words_taken));
    ready_mode = READY_BURST;
    wait (words_taken >= 16 * 20 || expected.size() == 0);
    note($sformatf("%0d words taken; draining with out_ready at random", words_taken));
    ready_mode = READY_RANDOM;
    ready_percent = 45;
    wait_drain("backpressure");
    note($sformatf("words taken after 0 to 7 or more cycles offered: %p", taken_at_age));
    for (int age = 0; age < 7; age++)
      if (taken_at_age[age] == 0) fail($sformatf("no word was taken %0d cycles after it was offered", age));
    audit(4'b1111, "backpressure");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};
    logic [15:0] unmapped [7] = '{16'h0003, 16'h0402, 16'h1006, 16'h1020, 16'h1410, 16'h2802, 16'h5000};
    int decoded_before;
    int base;
    ready_mode = READY_ALWAYS;

    // Queue a codeword before any table is loaded
    note("reset values, then a codeword sent before any table is loaded");
    send(SET_ES * 16 + 2);
    reg_expect(TOP_ID, ID_VALUE, "ID");
    reg_expect(TOP_SCRATCH, 32'h0, "SCRATCH reset value");
    for (int k = 0; k < 4; k++) begin
      reg_expect(core_address(k, CORE_ENABLE), 32'h0, $sformatf("core %0d ENABLE reset value", k));
      reg_expect(core_address(k, CORE_STATUS), STATUS_IDLE, $sformatf("core %0d STATUS reset value", k));
    end
    reg_expect(core_address(0, CORE_MODE), MODE_RESET, "core 0 MODE reset value");

    // Every MODE field of every core takes a value other than its reset value
    for (int k = 0; k < 4; k++) begin
      reg_write(core_address(k, CORE_MODE), 32'h0000_0F31);
      reg_expect(core_address(k, CORE_MODE), 32'h0000_0F31, $sformatf("core %0d MODE fields", k));
      reg_write(core_address(k, CORE_MODE), MODE_RESET);
    end
    reg_expect(core_address(0, CORE_DECODED), 32'h0, "core 0 DECODED reset value");
    reg_expect(core_address(0, CORE_ITER_CYCLES), 32'h0, "core 0 ITER_CYCLES reset value");
    reg_expect(TOP_STATUS, 32'd1, "top STATUS with one codeword queued");

    // Exercise SCRATCH and the read-only registers
    note("SCRATCH, read-only and unmapped addresses");
    foreach (patterns[i]) begin
      reg_write(TOP_SCRATCH, patterns[i]);
      reg_expect(TOP_SCRATCH, patterns[i], "SCRATCH pattern");
    end
    reg_write(TOP_ID, 32'h0);
    reg_expect(TOP_ID, ID_VALUE, "ID after a write");
    reg_write(TOP_STATUS, 32'hFFFF_FFFF);
    reg_expect(TOP_STATUS, 32'd1, "top STATUS after a write");

    // Check the field masks, then load and read back core 0
    note("tables and modes");
    reg_write(core_address(0, CORE_TABLE), 32'hFFFF_FFFF);
    reg_expect(core_address(0, CORE_TABLE), 32'h0000_3FFF, "core 0 TABLE 0 field mask");
    reg_write(core_address(0, CORE_MODE), 32'hFFFF_FFFF);
    reg_expect(core_address(0, CORE_MODE), 32'h0000_0FF1, "core 0 MODE field mask");
    reg_write(core_address(0, CORE_MODE), 32'h0000_0000);
    reg_expect(core_address(0, CORE_MODE), 32'h0000_0000, "core 0 MODE cleared");
    write_table(0, TABLE_DEFAULT);
    write_mode(0, TABLE_DEFAULT, 1'b1);
    for (int i = 0; i < 16; i++)
      reg_expect(core_address(0, CORE_TABLE + 10'(i)), table_all[i], $sformatf("core 0 TABLE %0d", i));
    reg_expect(core_address(0, CORE_MODE), mode_value(TABLE_DEFAULT, 1'b1), "core 0 MODE");

    // Reach every other core by its own address
    write_table(2, TABLE_DEFAULT);
    write_mode(2, TABLE_DEFAULT, 1'b1);
    reg_write(core_address(1, CORE_TABLE + 10'd15), 32'h0000_2D2D);
    reg_write(core_address(3, CORE_TABLE + 10'd6), 32'h0000_12C3);
    reg_expect(core_address(1, CORE_TABLE + 10'd15), 32'h0000_2D2D, "core 1 TABLE 15");
    reg_expect(core_address(2, CORE_TABLE + 10'd15), table_all[15], "core 2 TABLE 15");
    reg_expect(core_address(3, CORE_TABLE + 10'd6), 32'h0000_12C3, "core 3 TABLE 6");
    reg_expect(core_address(2, CORE_MODE), mode_value(TABLE_DEFAULT, 1'b1), "core 2 MODE");

    // Check unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h0000_1FFF ^ i);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_write(16'h5010, 32'h0000_2AAA);
    reg_write(16'h9010, 32'h0000_1555);
    reg_expect(TOP_SCRATCH, patterns[2], "SCRATCH after unmapped writes");
    reg_expect(core_address(0, CORE_TABLE), table_all[0], "core 0 TABLE 0 after unmapped writes");
    if (words_taken != 0) fail("a codeword came out before any core was enabled");
    reg_expect(TOP_STATUS, 32'd1, "top STATUS before enable");

    // Refuse configuration writes on an enabled core
    note("refused writes and the refused flag on core 0");
    enable_core(0);
    wait_drain("first codeword after enable");
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE | STATUS_ENABLE, "core 0 STATUS enabled and idle");
    reg_write(core_address(0, CORE_TABLE + 10'd5), ~table_all[5]);
    reg_expect(core_address(0, CORE_TABLE + 10'd5), table_all[5], "core 0 TABLE 5 after a refused write");
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE | STATUS_ENABLE | STATUS_REFUSED, "core 0 STATUS after a refused write");
    reg_write(core_address(0, CORE_MODE), 32'h0000_0370);
    reg_expect(core_address(0, CORE_MODE), mode_value(TABLE_DEFAULT, 1'b1), "core 0 MODE after a refused write");
    reg_expect(core_address(2, CORE_STATUS), STATUS_IDLE, "core 2 STATUS while core 0 is refused");
    disable_core(0);
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE | STATUS_REFUSED, "core 0 STATUS disabled and refused");
    reg_write(core_address(0, CORE_ENABLE), 32'h1);
    reg_expect(core_address(0, CORE_ENABLE), 32'h0, "core 0 ENABLE written 1 while refused");
    reg_write(core_address(0, CORE_TABLE + 10'd5), 32'h0000_2BCD);
    reg_expect(core_address(0, CORE_TABLE + 10'd5), 32'h0000_2BCD, "core 0 TABLE 5 written while disabled and idle");
    reg_write(core_address(0, CORE_TABLE + 10'd5), table_all[5]);
    reg_write(core_address(0, CORE_CLEAR), 32'hFFFF_FFFD);
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE | STATUS_REFUSED, "core 0 STATUS after CLEAR without bit 1");
    reg_write(core_address(0, CORE_CLEAR), 32'h0000_0002);
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE, "core 0 STATUS after CLEAR");
    enable_core(0);
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE | STATUS_ENABLE, "core 0 STATUS enabled again");

    // Refuse on a second core without touching the first
    reg_write(core_address(3, CORE_ENABLE), 32'h1);
    reg_write(core_address(3, CORE_MODE), 32'h0000_0000);
    reg_expect(core_address(3, CORE_STATUS), STATUS_IDLE | STATUS_ENABLE | STATUS_REFUSED, "core 3 STATUS after a refused write");
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE | STATUS_ENABLE, "core 0 STATUS while core 3 is refused");
    reg_write(core_address(3, CORE_ENABLE), 32'h0);
    reg_write(core_address(3, CORE_CLEAR), 32'h0000_0002);
    reg_expect(core_address(3, CORE_STATUS), STATUS_IDLE, "core 3 STATUS after CLEAR");
    reg_expect(core_address(3, CORE_MODE), MODE_RESET, "core 3 MODE kept at its reset value");

    // Clear the enable while core 0 decodes one codeword and takes the next
    note("enable cleared mid-codeword, table write to a busy core");
    base = beats_taken;
    send(SET_ES * 16 + 5);
    send(SET_ES * 16 + 7);
    send(SET_ES * 16 + 8);
    wait (beats_taken >= base + BEATS);
    wait_dec(650);
    disable_core(0);
    reg_write(core_address(0, CORE_TABLE + 10'd9), ~table_all[9]);
    reg_read(core_address(0, CORE_STATUS), value);
    if (value !== STATUS_REFUSED)
      fail($sformatf("core 0 STATUS is %h after a table write while busy, expected busy and refused (2)", value));
    reg_expect(core_address(0, CORE_TABLE + 10'd9), table_all[9], "core 0 TABLE 9 after a write while busy");
    wait_core_idle(0, 30);
    reg_expect(core_address(0, CORE_STATUS), STATUS_IDLE | STATUS_REFUSED, "core 0 STATUS idle after finishing");
    wait_dec(500);
    reg_read(core_address(0, CORE_DECODED), value);
    decoded_before = value[15:0];
    if (decoded_before < 2 || decoded_before > 3)
      fail($sformatf("core 0 DECODED is %h, expected the first codeword and one or two assigned ones", value));
    else note($sformatf("core 0 finished %0d assigned codewords after its enable was cleared", decoded_before - 1));
    if (expected.size() != 4 - decoded_before || !sender_idle())
      fail($sformatf("%0d codewords outstanding with core 0 disabled, expected %0d", expected.size(), 4 - decoded_before));
    reg_expect(TOP_STATUS, 32'(4 - decoded_before), "top STATUS with codewords left for no enabled core");

    // Let core 2 take what is left
    enable_core(2);
    wait_drain("after enabling core 2");
    reg_read(core_address(2, CORE_DECODED), value);
    if (value[15:0] != 4 - decoded_before) fail($sformatf("core 2 DECODED is %h, expected %0d", value, 4 - decoded_before));
    reg_write(core_address(0, CORE_CLEAR), 32'h0000_0002);
    enable_core(0);

    // Clear ITER_CYCLES by writing it
    note("ITER_CYCLES clear");
    reg_read(core_address(0, CORE_ITER_CYCLES), value);
    check_iter_cycles(0, value, 1'b1);
    reg_write(core_address(0, CORE_ITER_CYCLES), 32'h0);
    reg_expect(core_address(0, CORE_ITER_CYCLES), 32'h0, "core 0 ITER_CYCLES after a write");
    iter_cleared[0] = 1'b1;
    audit(4'b0101, "registers");
  endtask

  // Sweep a reset over every cycle of one write; kind 0 decoder, 1 register, 2 transmit, 3 all with the request abandoned
  task automatic sweep_transfer(input int kind, input logic [15:0] address, input int step, input bit keeps);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit acked;
    int span;

    // Give the register a known value, since a table has none after power-up;
    // an enabled core refuses the write and keeps the value it already has
    old_value = (address[15:12] == 4'h0) ? $urandom : {18'h0, 14'($urandom)};
    reg_write(address, old_value);
    reg_read(address, old_value);
    case (kind)
      0: span = transfer_dec_cycles + 4;
      2: span = int'(transfer_dec_cycles * dec_period / tx_period) + 3;
      default: span = int'(transfer_dec_cycles * dec_period / reg_period) + 2;
    endcase
    note($sformatf("sweeping reset kind %0d over %0d cycles of a write to %h", kind, span, address));

    for (int offset = 0; offset <= span; offset += step) begin
      new_value = (address[15:12] == 4'h0) ? $urandom : {18'h0, 14'($urandom)};
      fork
        reg_transfer(1'b1, address, new_value, value, acked);
        begin
          wait (reg_req === 1'b1);
          case (kind)
            0: begin
              wait_dec(offset);
              pulse_dec_reset(8);
            end
            1: begin
              repeat (offset) @(posedge clk_reg);
              pulse_reg_reset(8);
            end
            2: begin
              repeat (offset) @(posedge clk_tx);
              pulse_tx_reset(8);
            end
            default: begin
              repeat (offset) @(posedge clk_reg);
              fork
                pulse_all_resets();
                begin
                  @(negedge clk_reg);
                  reg_abandon = 1'b1;
                end
              join
            end
          endcase
        end
      join

      // Give the port time to settle with no request, then read back
      if (kind == 3) begin
        reg_abandon = 1'b0;
        repeat (12) @(posedge clk_reg);
      end
      reg_read(address, value);
      if (kind == 3) begin
        if (value !== old_value && value !== new_value)
          fail($sformatf("resets at offset %0d: %h holds %h, neither the old %h nor the new %h", offset, address, value, old_value, new_value));
      end else if (!keeps) begin
        if (value !== new_value && value !== 32'h0)
          fail($sformatf("reset kind %0d at offset %0d: %h holds %h, expected the new %h or the cleared 0", kind, offset, address, value, new_value));
      end else if (value !== new_value) begin
        fail($sformatf("reset kind %0d at offset %0d: %h holds %h, expected the new %h", kind, offset, address, value, new_value));
      end
      old_value = value;
    end
  endtask

  // Sweep a reset over every clk_reg cycle of one read or write and check that it is done once or not at all;
  // kind 0 decoder, 1 register with the request held, 4 register with the request dropped for the reset
  task automatic sweep_access(input int kind, input bit we, input logic [15:0] address, input int step, input bit keeps);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] stored;
    bit acked;
    int span;
    int performed;
    string access;

    // Give the register a known value
    old_value = (address[15:12] == 4'h0) ? $urandom : {18'h0, 14'($urandom)};
    reg_write(address, old_value);
    reg_read(address, old_value);
    reg_read(address, value);
    span = kind == 0 ? transfer_dec_cycles + 4 : int'(transfer_dec_cycles * dec_period / reg_period) + 2;
    access = we ? "write to" : "read of";
    note($sformatf("sweeping reset kind %0d over %0d cycles of a %s %h", kind, span, access, address));

    performed = 0;
    for (int offset = 0; offset <= span; offset += step) begin
      new_value = (address[15:12] == 4'h0) ? $urandom : {18'h0, 14'($urandom)};
      fork
        reg_transfer(we, address, new_value, value, acked);
        begin
          wait (reg_req === 1'b1);
          if (kind == 0) begin
            wait_dec(offset);
            pulse_dec_reset(8);
          end else begin
            repeat (offset) @(posedge clk_reg);
            fork
              pulse_reg_reset(8);
              if (kind == 4) begin
                @(negedge clk_reg);
                reg_abandon = 1'b1;
              end
            join
          end
        end
      join
      reg_abandon = 1'b0;
      if (acked) performed++;

      // Check the read data of an answered read
      if (!we && acked && value !== old_value && !(!keeps && value === 32'h0))
        fail($sformatf("reset kind %0d at offset %0d: read of %h returns %h, expected %h%s", kind, offset, address, value,
                       old_value, keeps ? "" : " or the cleared 0"));

      // Check that the port answers the next request with its own data, then read back
      reg_expect(TOP_ID, ID_VALUE, $sformatf("ID read after reset kind %0d at offset %0d", kind, offset));
      reg_read(address, stored);
      if (we && kind == 4) begin
        if (stored !== old_value && stored !== new_value && !(!keeps && stored === 32'h0))
          fail($sformatf("reset kind %0d at offset %0d: %h holds %h, neither the old %h nor the new %h", kind, offset, address,
                         stored, old_value, new_value));
        if (acked && stored !== new_value)
          fail($sformatf("reset kind %0d at offset %0d: write to %h answered, but it holds %h, not %h", kind, offset, address,
                         stored, new_value));
      end else if (we) begin
        if (stored !== new_value && !(!keeps && stored === 32'h0))
          fail($sformatf("reset kind %0d at offset %0d: %h holds %h, expected the new %h", kind, offset, address, stored, new_value));
      end else if (stored !== old_value && !(!keeps && stored === 32'h0)) begin
        fail($sformatf("reset kind %0d at offset %0d: %h holds %h after a read, expected %h", kind, offset, address, stored, old_value));
      end
      old_value = stored;
    end
    note($sformatf("sweep kind %0d: %0d of %0d accesses answered", kind, performed, span / step + 1));
  endtask

  // Wait until word position of an expected codeword is offered
  task automatic wait_offered(input int position);
    int n;
    n = 0;
    while (!(expected.size() != 0 && word_index == position && out_valid === 1'b1)) begin
      @(posedge clk_dec);
      n++;
      if (n > STALL_LIMIT) begin
        fail($sformatf("word %0d of a codeword was not offered within %0d cycles", position, STALL_LIMIT));
        return;
      end
    end
  endtask

  task automatic test_reset_dec();
    int base;
    note("decoder resets in traffic, with waiting requests, and over register transfers");
    valid_percent = 90;
    ready_mode = READY_ALWAYS;
    setup_cores(4'b0011, TABLE_DEFAULT, 1'b1);
    reg_write(TOP_SCRATCH, 32'hCAFE_F00D);
    send_set(SET_ES, 3);

    // Reset at minimum length while a codeword is half sent
    wait (codewords_done >= 1);
    base = beats_taken;
    send(SET_ES * 16 + 6);
    wait (beats_taken >= base + 20);
    note("decoder reset of 8 cycles with a codeword half sent");
    pulse_dec_reset(8);
    send(SET_ES * 16 + 8, 30, BEATS, 1'b0);
    check_after_dec_reset(4'b0011, "after a decoder reset in traffic", 32'h0);
    reg_expect(core_address(0, CORE_TABLE), table_all[0], "table kept through a decoder reset");
    reg_expect(core_address(1, CORE_TABLE + 10'd13), table_all[13], "table kept through a decoder reset");
    setup_cores(4'b0011, TABLE_DEFAULT, 1'b1, 1'b0);
    send_set(SET_ES, 2, 9);
    wait_drain("after the first decoder reset");

    // Reset while words leave, with a write and a codeword waiting through it
    send_set(SET_ES, 2, 13);
    wait_offered(7);
    note("decoder reset of 60 cycles while a codeword leaves, with a write and a beat waiting");
    fork
      pulse_dec_reset(60);
      begin
        wait_dec(2);
        reg_write(TOP_SCRATCH, 32'h0BAD_CAFE);
      end
      begin
        wait_dec(20);
        send(SET_ES * 16 + 10);
      end
    join
    check_after_dec_reset(4'b0001, "after a long decoder reset", 32'h0BAD_CAFE);
    setup_cores(4'b0001, TABLE_DEFAULT, 1'b1, 1'b0);
    wait_drain("after the long decoder reset");
    audit(4'b0011, "after decoder resets in traffic");

    // Sweep the reset over a table write and a SCRATCH write
    note("decoder reset swept over register transfers");
    sweep_transfer(0, core_address(1, CORE_TABLE + 10'd3), 3, 1'b1);
    sweep_transfer(0, TOP_SCRATCH, 7, 1'b0);
    sweep_access(0, 1'b0, core_address(1, CORE_TABLE + 10'd3), 9, 1'b1);
    reg_write(core_address(1, CORE_TABLE + 10'd3), table_all[3]);
    note($sformatf("%0d requests waited through a decoder reset; the shortest took %0.1f ns from its end to reg_ack",
                   waits_checked, wait_shortest));
    if (waits_checked < 6) fail($sformatf("only %0d requests were seen to wait through a decoder reset", waits_checked));

    // Decode after the sweep
    setup_cores(4'b0010, TABLE_DEFAULT, 1'b1, 1'b0);
    send(SET_ES * 16 + 14);
    wait_drain("after the sweep");
    audit(4'b0011, "reset_dec");
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    note("register resets in traffic and over register transfers");
    valid_percent = 90;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    setup_cores(4'b0001, TABLE_DEFAULT, 1'b1);
    send_set(SET_ES, 3);

    // Pulse the register reset while decoding, then access in its first cycle after
    for (int i = 0; i < 3; i++) begin
      fork
        pulse_reg_reset(8);
        begin
          wait (rst_reg_n === 1'b0);
          wait (rst_reg_n === 1'b1);
          reg_read(core_address(0, CORE_MODE), value);
          if (value !== mode_value(TABLE_DEFAULT, 1'b1))
            fail($sformatf("MODE read in the first cycle after a register reset gives %h", value));
        end
      join
      reg_write(TOP_SCRATCH, 32'h1000_0000 + i);
      reg_expect(TOP_SCRATCH, 32'h1000_0000 + i, "SCRATCH after a register reset");
      wait_dec(300 + $urandom_range(300));
    end
    wait_drain("traffic through register resets");

    // Sweep the reset over whole transfers
    note("register reset swept over register transfers");
    sweep_transfer(1, TOP_SCRATCH, 1, 1'b1);
    sweep_transfer(1, core_address(2, CORE_TABLE + 10'd7), 1, 1'b1);
    sweep_access(1, 1'b0, TOP_SCRATCH, 1, 1'b1);

    // Sweep it again with the request dropped for the reset, as the master's own reset does
    note("register reset swept over transfers that the master drops for its reset");
    sweep_access(4, 1'b1, core_address(2, CORE_TABLE + 10'd7), 1, 1'b1);
    sweep_access(4, 1'b0, core_address(2, CORE_TABLE + 10'd7), 1, 1'b1);
    reg_expect(TOP_ID, ID_VALUE, "ID after the sweep");

    // Decode after the sweep
    send(SET_ES * 16 + 7);
    wait_drain("after the register reset sweep");
    audit(4'b0001, "reset_reg");
  endtask

  task automatic test_reset_tx();
    note("transmit resets in traffic and over a register transfer");
    valid_percent = 90;
    ready_mode = READY_ALWAYS;
    setup_cores(4'b0001, TABLE_DEFAULT, 1'b1);
    send_set(SET_ES, 2, 10);
    for (int i = 0; i < 6; i++) begin
      repeat (40 + $urandom_range(60)) @(posedge clk_tx);
      pulse_tx_reset(i == 2 ? 30 : 8);
    end
    sweep_transfer(2, TOP_SCRATCH, 4, 1'b1);
    wait_drain("traffic through transmit resets");
    if (tx_checked < 1000) fail($sformatf("only %0d tx_out samples were checked", tx_checked));
    audit(4'b0001, "reset_tx");
  endtask

  task automatic test_reset_all();
    int offsets [13] = '{-40, -12, -3, 0, 2, 9, 40, 70, 72, 76, 79, 84, 120};
    note("all three resets together at minimum length");
    valid_percent = 90;
    ready_mode = READY_ALWAYS;
    setup_cores(4'b0011, TABLE_DEFAULT, 1'b1);
    reg_write(TOP_SCRATCH, 32'h7777_0000);
    send_set(SET_ES, 4);

    // Reset everything in traffic
    wait (codewords_done >= 1);
    pulse_all_resets();
    repeat (14) @(posedge clk_reg);
    if (reg_ack !== 1'b0) fail("reg_ack is 1 after all resets with no request");
    check_after_dec_reset(4'b0001, "after all resets", 32'h0);
    setup_cores(4'b0011, TABLE_DEFAULT, 1'b1, 1'b0);
    send_set(SET_ES, 2, 11);
    wait_drain("after all resets");
    audit(4'b0011, "after all resets in traffic");

    // Sweep all resets over a table write that the master abandons
    note("all resets swept over an abandoned table write");
    sweep_transfer(3, core_address(1, CORE_TABLE + 10'd11), 1, 1'b1);
    reg_write(TOP_SCRATCH, 32'h0000_ABCD);
    reg_expect(TOP_SCRATCH, 32'h0000_ABCD, "port after the sweep");
    reg_write(core_address(1, CORE_TABLE + 10'd11), table_all[11]);
    setup_cores(4'b0010, TABLE_DEFAULT, 1'b1, 1'b0);
    send(SET_ES * 16 + 1);
    wait_drain("after the all-reset sweep");
    audit(4'b0011, "after the all-reset sweep");

    // Register and decoder resets of 8 cycles in each order, apart, overlapping and together
    note("register and decoder resets of 8 cycles in each order");
    foreach (offsets[i]) reset_pair(offsets[i], i % 12, i % 3 == 0);
    wait_drain("after the reset pairs");
    audit(4'b0011, "reset_all");
  endtask

  // Pulse rst_reg_n and rst_dec_n for 8 cycles each, the decoder's start offset by the given clk_dec cycles,
  // with a table write in flight that the master drops for its own reset and codewords waiting at the LLR input;
  // the first reset starts the given clk_reg cycles after the write is raised
  task automatic reset_pair(input int offset, input int phase, input bit with_tx);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    real reg_fell;
    real dec_fell;
    string outcome;
    bit acked;
    address = core_address(1, CORE_TABLE + 10'd11);
    reg_read(address, old_value);
    new_value = {18'h0, 14'($urandom)};

    fork
      // Register reset, and the master's request dropped while it lasts
      begin
        wait (reg_req === 1'b1);
        repeat (phase) @(posedge clk_reg);
        if (offset < 0) begin
          wait (rst_dec_n === 1'b0);
          repeat (-offset) @(negedge clk_dec);
        end
        pulse_reg_reset(8);
      end
      begin
        wait (rst_reg_n === 1'b0);
        reg_fell = $realtime;
        @(negedge clk_reg);
        reg_abandon = 1'b1;
        wait (rst_reg_n === 1'b1);
        reg_abandon = 1'b0;
      end

      // Decoder reset, with two codewords offered from its start
      begin
        wait (reg_req === 1'b1);
        repeat (phase) @(posedge clk_reg);
        if (offset == 0) begin
          wait (rst_reg_n === 1'b0);
          rst_dec_n = 1'b0;
          dec_reset_at = $realtime;
          repeat (8) @(negedge clk_dec);
          rst_dec_n = 1'b1;
          dec_reset_at = $realtime;
        end else begin
          if (offset > 0) begin
            wait (rst_reg_n === 1'b0);
            repeat (offset - 1) @(negedge clk_dec);
          end
          pulse_dec_reset(8);
        end
      end
      begin
        wait (rst_dec_n === 1'b0);
        dec_fell = $realtime;
        send(SET_ES * 16 + (offset & 7));
        send(SET_ES * 16 + 9);
      end
      if (with_tx) begin
        wait (rst_reg_n === 1'b0 || rst_dec_n === 1'b0);
        pulse_tx_reset(8);
      end
      reg_transfer(1'b1, address, new_value, value, acked);
    join
    outcome = acked ? "answered" : "dropped";
    note($sformatf("rst_dec_n fell %0.1f ns after rst_reg_n, %0d clk_reg cycles into a table write, which was %s",
                   dec_fell - reg_fell, phase, outcome));

    // The port is idle, answers the first request after the resets and did the write once or not at all
    if (reg_ack !== 1'b0) fail($sformatf("offset %0d: reg_ack is %b after the resets with no request", offset, reg_ack));
    reg_read(address, value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("offset %0d: table entry holds %h, neither the old %h nor the new %h", offset, value, old_value, new_value));
    if (acked && value !== new_value)
      fail($sformatf("offset %0d: table write was answered, but the entry holds %h, not %h", offset, value, new_value));
    reg_expect(TOP_SCRATCH, 32'h0, $sformatf("offset %0d: SCRATCH after both resets", offset));
    reg_expect(core_address(0, CORE_ENABLE), 32'h0, $sformatf("offset %0d: core 0 ENABLE after both resets", offset));
    core_enabled[0] = 1'b0;
    reg_write(address, table_all[11]);

    // Let core 0 take what waits, and cut it with the next pair
    write_mode(0, TABLE_DEFAULT, 1'b1);
    enable_core(0);
  endtask

  // Design review case S-2: a decoder reset cuts a write of 1 to core 0 ENABLE, and the register reset starts in
  // one of the last 10 ns of the decoder reset, which is held 16 cycles. The decoder reset clears ENABLE, so a write
  // that is done again after both resets leaves it at 1.
  task automatic test_reset_both();
    logic [15:0] address;
    logic [31:0] value;
    bit acked;
    real req_at;
    real ack_at;
    real reg_start;
    int span;
    int trials;
    int answered;
    address = core_address(0, CORE_ENABLE);
    note("register reset in each of the last 10 ns of a decoder reset that cuts a write of 1 to core 0 ENABLE");
    valid_percent = 100;
    ready_mode = READY_ALWAYS;

    // Time the write alone
    fork
      reg_transfer(1'b1, address, 32'h1, value, acked);
      begin
        wait (reg_req === 1'b1);
        req_at = $realtime;
        wait (reg_ack === 1'b1);
        ack_at = $realtime;
      end
    join
    disable_core(0);

    // Start the decoder reset at every second cycle of the write's first half. By its middle the decoder side has
    // raised its acknowledge, which it then holds through its reset.
    span = int'((ack_at - req_at) / dec_period) / 2;
    note($sformatf("a write to ENABLE is answered %0.1f ns after reg_req rises; the decoder reset starts 0 to %0d cycles after it",
                   ack_at - req_at, span));

    trials = 0;
    answered = 0;
    for (int start = 0; start <= span; start += 2) begin
      for (int lead = 1; lead <= 10; lead++) begin
        fork
          reg_transfer(1'b1, address, 32'h1, value, acked);

          // Decoder reset from a falling clk_dec edge, for 16 cycles
          begin
            wait (reg_req === 1'b1);
            wait_dec(start);
            @(negedge clk_dec);
            rst_dec_n = 1'b0;
            dec_reset_at = $realtime;
            repeat (16) @(negedge clk_dec);
            rst_dec_n = 1'b1;
            dec_reset_at = $realtime;
          end

          // Register reset from lead - 0.3 ns before the decoder reset ends, so that it never meets a clock edge,
          // and the master's request dropped while it lasts
          begin
            wait (rst_dec_n === 1'b0);
            #(16.0 * dec_period - lead + 0.3);
            rst_reg_n = 1'b0;
            reg_start = $realtime;
            @(negedge clk_reg);
            reg_abandon = 1'b1;
            #(8.0 * reg_period - ($realtime - reg_start));
            rst_reg_n = 1'b1;
            reg_abandon = 1'b0;
          end
        join
        trials++;
        if (acked) answered++;

        // Check that the port is idle and that ENABLE was not written after the resets
        repeat (2) @(posedge clk_reg);
        if (reg_ack !== 1'b0)
          fail($sformatf("start %0d, lead %0d ns: reg_ack is %b after both resets with no request", start, lead, reg_ack));
        reg_read(address, value);
        if (value !== 32'h0) begin
          fail($sformatf("decoder reset %0d cycles into the write, register reset %0d ns before its end: ENABLE reads %h, so the write was done after both resets",
                         start, lead, value));
          core_enabled[0] = 1'b1;
          disable_core(0);
        end
      end
    end
    note($sformatf("%0d pairs of resets, %0d writes answered before the register reset", trials, answered));

    if (trials < 100) fail($sformatf("only %0d pairs of resets were applied", trials));
    reg_expect(TOP_ID, ID_VALUE, "ID after the reset pairs");
  endtask

  task automatic test_framing();
    note("decoder reset after each output word position, the slice holding one or two words, llr_first in mid-codeword");
    valid_percent = 100;
    ready_mode = READY_ALWAYS;
    setup_cores(4'b0001, TABLE_DEFAULT, 1'b1);

    // Cut the leaving codeword after each word position
    send(SET_ES * 16 + 11, 0, 1);
    send(SET_FAIL * 16 + 2);
    for (int position = 0; position < WORDS; position++) begin
      ready_mode = READY_COUNT;
      ready_words = position;
      wait_offered(position);
      wait_dec(position % 2 == 0 ? 3 : 12);
      pulse_dec_reset(8);
      wait_dec(12);
      ready_mode = READY_ALWAYS;

      // Offer dropped beats, a codeword cut by llr_first and the next one while the core is set up again
      send(SET_ES * 16 + 13, 20, 20 + position % 3, 1'b0);
      send(SET_ES * 16 + 11, 0, 2 + position * 4);
      send(SET_FAIL * 16 + 2);
      write_mode(0, TABLE_DEFAULT, 1'b1);
      enable_core(0);
    end

    // Frame on the codeword sent after the last cut
    wait_drain("framing after the cuts");
    audit(4'b0001, "framing");
  endtask

  `include "directed_runs.svh"

  // ---------------------------------------------------------------------
  // Main sequence

  task automatic load_vectors();
    $readmemh("tests/cases/table_default.hex", table_all, 0);
    $readmemh("tests/cases/table_stress.hex", table_all, 17);
    $readmemh("tests/cases/table_chain.hex", table_all, 34);
    $readmemh("tests/cases/default_es_llr.hex", llr_all, SET_ES * 16 * BEATS);
    $readmemh("tests/cases/default_noes_llr.hex", llr_all, SET_NOES * 16 * BEATS);
    $readmemh("tests/cases/default_fail_llr.hex", llr_all, SET_FAIL * 16 * BEATS);
    $readmemh("tests/cases/stress_es_llr.hex", llr_all, SET_STRESS * 16 * BEATS);
    $readmemh("tests/cases/margin_es_llr.hex", llr_all, SET_MARGIN * 16 * BEATS);
    $readmemh("tests/cases/strong_noes_llr.hex", llr_all, SET_STRONG * 16 * BEATS);
    $readmemh("tests/cases/chain_es_llr.hex", llr_all, SET_CHAIN * 16 * BEATS);
    $readmemh("tests/cases/default_es_out.hex", out_all, SET_ES * 16 * OUT_LINES);
    $readmemh("tests/cases/default_noes_out.hex", out_all, SET_NOES * 16 * OUT_LINES);
    $readmemh("tests/cases/default_fail_out.hex", out_all, SET_FAIL * 16 * OUT_LINES);
    $readmemh("tests/cases/stress_es_out.hex", out_all, SET_STRESS * 16 * OUT_LINES);
    $readmemh("tests/cases/margin_es_out.hex", out_all, SET_MARGIN * 16 * OUT_LINES);
    $readmemh("tests/cases/strong_noes_out.hex", out_all, SET_STRONG * 16 * OUT_LINES);
    $readmemh("tests/cases/chain_es_out.hex", out_all, SET_CHAIN * 16 * OUT_LINES);
  endtask

  initial begin : watchdog
    wait (watchdog_armed);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", watchdog_us));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // One process for each test keeps the generated code in pieces; each runs its test whenever a step names it
  initial forever begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "early_stop") begin
      test_early_stop();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "fail") begin
      test_fail();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "stress") begin
      test_stress();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "reset_dec") begin
      test_reset_dec();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "reset_tx") begin
      test_reset_tx();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "framing") begin
      test_framing();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "chain") begin
      test_chain();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "twin_column") begin
      test_twin_column();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "core_latency") begin
      test_core_latency();
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (!(test_name inside {"workload", "early_stop", "registers", "backpressure", "fail", "stress", "reset_dec",
                            "reset_reg", "reset_tx", "reset_all", "reset_both", "framing", "chain", "twin_column",
                            "core_latency", "input_slice", "register_restart"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    wait (!test_started);
  end

  function automatic real test_budget_us(input string name);
    case (name)
      "workload": return 70.0;
      "chain", "registers", "backpressure", "reset_reg", "reset_all": return 45.0;
      "reset_dec": return 55.0;
      "framing", "fail": return 60.0;
      "twin_column", "core_latency": return 40.0;
      "reset_both": return 40.0;
      "input_slice": return 60.0;
      "register_restart": return 30.0;
      default: return 30.0;
    endcase
  endfunction

  initial begin : main
    string text;
    string steps [$];
    string run_name;
    int from;

    // Run +test, then each test that +then lists, separated by commas
    if (!$value$plusargs("test=%s", text)) text = "workload";
    steps.push_back(text);
    if ($value$plusargs("then=%s", text)) begin
      from = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          if (i > from) steps.push_back(text.substr(from, i - 1));
          from = i + 1;
        end
    end
    run_name = steps[0];
    for (int i = 1; i < steps.size(); i++) run_name = {run_name, "+", steps[i]};
    test_name = steps[0];
    watchdog_us = 0.0;
    foreach (steps[i]) watchdog_us += test_budget_us(steps[i]);
    watchdog_armed = 1'b1;
    load_vectors();
    note($sformatf("clk_dec period %0.4f ns", dec_period));

    // Hold all resets from the start for 16 cycles, or give each its 8 cycles in the order that +power_up names
    if (!$value$plusargs("power_up=%s", power_up)) power_up = "";
    case (power_up)
      "": begin
        fork
          begin repeat (16) @(negedge clk_dec); rst_dec_n = 1'b1; end
          begin repeat (16) @(negedge clk_tx); rst_tx_n = 1'b1; end
          begin repeat (16) @(negedge clk_reg); rst_reg_n = 1'b1; end
        join
      end
      "dec_first", "together", "reg_first": power_up_resets(power_up);
      default: fail($sformatf("unknown power-up order %s", power_up));
    endcase
    repeat (4) @(posedge clk_reg);

    // Start each later test from all three resets
    foreach (steps[i]) begin
      if (i > 0) begin
        note($sformatf("all resets before %s", steps[i]));
        pulse_all_resets();
        repeat (4) @(posedge clk_reg);
      end
      test_name = steps[i];
      test_done = 1'b0;
      test_started = 1'b1;
      wait (test_done);
      test_started = 1'b0;
      wait_dec(20);
    end

    // Report
    test_name = run_name;
    if (unexpected_words != 0) fail($sformatf("%0d unexpected words in all", unexpected_words));
    note($sformatf("%0d codewords, %0d words, %0d beats, %0d register accesses, %0d tx samples checked",
                   codewords_done, words_taken, beats_taken, reg_accesses, tx_checked));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
