// Iteration length monitor

package iteration_totals;
  int instances = 0;
  int reported = 0;
  longint held = 0;
  longint other = 0;
  longint longest_held = 0;
  longint longest_other = 0;
endpackage

module iteration_monitor (
  input logic         clk,
  input logic         reset,
  input logic         iteration_strobe,
  input logic [15:0]  iteration_cycles,
  input logic [223:0] schedule_table,
  input logic [3:0]   gap
);

  localparam int MAX_MESSAGES = 10;
  localparam int DEFAULT_GAP_MAX = 5;
  localparam int STRESS_GAP = 3;

  string path;
  int limit;
  logic [31:0] default_words [0:16];
  logic [31:0] stress_words [0:16];
  logic [223:0] default_table;
  logic [223:0] stress_table;
  bit started = 1'b0;
  longint cycle = 0;
  longint held = 0;
  longint other = 0;
  longint longest_held = 0;
  longint longest_other = 0;
  string longest_held_setting = "";
  longint longest_held_cycle = 0;
  string longest_other_setting = "";
  longint longest_other_cycle = 0;
  longint over = 0;
  int errors = 0;

  function automatic void error(input string what);
    errors++;
    if (errors <= MAX_MESSAGES) $display("ITERATION FAIL %s: clk cycle %0d: %s", path, cycle, what);
  endfunction

  // Check a table file and pack it as core_regs packs the TABLE registers
  function automatic logic [223:0] pack(input string file, input logic [31:0] words [0:16]);
    logic [223:0] value;
    for (int i = 0; i < 16; i++) begin
      if (words[i] > 32'h3fff) error($sformatf("entry %0d of %s is %h, not a 14-bit table entry", i, file, words[i]));
      value[14 * i +: 14] = words[i][13:0];
    end
    if (words[16] > 32'hf) error($sformatf("the gap line of %s is %h, not a 4-bit gap", file, words[16]));
    return value;
  endfunction

  function automatic string setting();
    string name;
    if (schedule_table === default_table) name = "the default";
    else if (schedule_table === stress_table) name = "the stress";
    else name = "another";
    return $sformatf("%s table at gap %0d", name, gap);
  endfunction

  // Name the sequencer, not the monitor inside it
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    if (!$value$plusargs("iteration_limit=%d", limit)) limit = 640;
    iteration_totals::instances++;

    // Fill the words first, so that a short or missing file fails the range check in pack
    for (int i = 0; i < 17; i++) begin
      default_words[i] = '1;
      stress_words[i] = '1;
    end
    $readmemh("tests/cases/table_default.hex", default_words);
    $readmemh("tests/cases/table_stress.hex", stress_words);
    default_table = pack("tests/cases/table_default.hex", default_words);
    stress_table = pack("tests/cases/table_stress.hex", stress_words);
  end

  // Classify each reported iteration by the table and gap that the sequencer sees at the strobe. Strobes
  // before the first reset come from the sequencer's power-up state and are not counted.
  always @(posedge clk) begin
    if (started && iteration_strobe !== 1'b0) begin
      if (iteration_strobe !== 1'b1 || $isunknown(iteration_cycles) || iteration_cycles == 16'd0) begin
        error($sformatf("iteration_strobe %b with iteration_cycles %h", iteration_strobe, iteration_cycles));
      end else if ((schedule_table === default_table && gap <= DEFAULT_GAP_MAX) ||
                   (schedule_table === stress_table && gap == STRESS_GAP)) begin
        held++;
        if (iteration_cycles > longest_held) begin
          longest_held = iteration_cycles;
          longest_held_setting = setting();
          longest_held_cycle = cycle;
        end
        if (iteration_cycles > limit) begin
          over++;
          if (over <= MAX_MESSAGES)
            $display("ITERATION FAIL %s: clk cycle %0d: held iteration of %0d cycles on %s, over the limit of %0d",
                     path, cycle, iteration_cycles, setting(), limit);
        end
      end else begin
        other++;
        if (iteration_cycles > longest_other) begin
          longest_other = iteration_cycles;
          longest_other_setting = setting();
          longest_other_cycle = cycle;
        end
      end
    end
    if (reset === 1'b1) started = 1'b1;
    cycle++;
  end

  // Report at the end of the run; the last instance to report gives the totals
  final begin
    $display("ITERATION %s longest held %0d cycles in %0d iterations, longest other %0d cycles in %0d iterations",
             path, longest_held, held, longest_other, other);
    if (held != 0)
      $display("ITERATION %s of which the longest held ran on %s, reported at clk cycle %0d", path,
               longest_held_setting, longest_held_cycle);
    if (other != 0)
      $display("ITERATION %s of which the longest other ran on %s, reported at clk cycle %0d", path,
               longest_other_setting, longest_other_cycle);
    if (over != 0)
      $display("ITERATION FAIL %s %0d held iterations over the limit of %0d, longest %0d cycles", path, over, limit,
               longest_held);
    if (errors != 0) $display("ITERATION FAIL %s %0d errors in the table files or the strobes", path, errors);

    iteration_totals::reported++;
    iteration_totals::held += held;
    iteration_totals::other += other;
    if (longest_held > iteration_totals::longest_held) iteration_totals::longest_held = longest_held;
    if (longest_other > iteration_totals::longest_other) iteration_totals::longest_other = longest_other;
    if (iteration_totals::reported == iteration_totals::instances)
      $display("ITERATION all %0d instances longest held %0d cycles in %0d iterations, longest other %0d cycles in %0d iterations",
               iteration_totals::instances, iteration_totals::longest_held, iteration_totals::held,
               iteration_totals::longest_other, iteration_totals::other);
  end

endmodule

bind layer_sequencer iteration_monitor u_iteration (
  .clk              (clk),
  .reset            (reset),
  .iteration_strobe (iteration_strobe),
  .iteration_cycles (iteration_cycles),
  .schedule_table   (schedule_table),
  .gap              (gap)
);
