// Spill wait monitor

package spill_wait_totals;
  int instances = 0;
  int reported = 0;
  longint entries = 0;
  longint writes = 0;
  longint longest = 0;
endpackage

module spill_wait_monitor (
  input logic       clk,
  input logic       reset,
  input logic       read_valid,
  input logic       write_valid,
  input logic       first_full,
  input logic       second_full,
  input logic [7:0] bank_write
);

  localparam int MAX_MESSAGES = 10;

  string path;
  int limit;
  bit started = 1'b0;
  longint cycle = 0;
  longint entered [2];
  int held = 0;
  longint longest = 0;
  longint entries = 0;
  longint writes = 0;
  longint cleared = 0;
  int errors = 0;

  function automatic void error(input string what);
    errors++;
    if (errors <= MAX_MESSAGES) $display("SPILL WAIT FAIL %s: clk cycle %0d: %s", path, cycle, what);
  endfunction

  // The wait of an entry is its age as the spill model counts it: the number of cycles after the cycle in
  // which it entered a spill register at whose end it is still held, so an entry that enters in cycle c and
  // is written to the banks in cycle d has waited d - c - 1 cycles.
  function automatic void age(input longint entry_cycle, input longint last_held);
    if (last_held - entry_cycle > longest) longest = last_held - entry_cycle;
  endfunction

  // Name the spill buffer, not the monitor inside it
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    if (!$value$plusargs("spill_wait_limit=%d", limit)) limit = 5;
    spill_wait_totals::instances++;
  end

  // Follow the entries, oldest first, from the first reset on
  always @(posedge clk) begin
    if (started && held != int'(first_full) + int'(second_full))
      error($sformatf("%0d entries followed but first_full %b, second_full %b", held, first_full, second_full));
    if (started || reset) begin

      // Drain the oldest entry. The drain is taken from the bank write pins, not from the occupancy rule, so a
      // spill buffer that keeps an entry through a read-free cycle is measured as it behaves.
      if (started && !read_valid && first_full && bank_write == 8'hff) begin
        if (held == 0) error("a spill register drains with no entry followed");
        else begin
          age(entered[0], cycle - 1);
          entered[0] = entered[1];
          held--;
        end
      end

      // Clear at reset; otherwise hold a write that meets a read or a full spill register
      if (reset) begin
        for (int i = 0; i < held; i++) age(entered[i], cycle - 1);
        cleared += held;
        held = 0;
        started = 1'b1;
      end else if (write_valid) begin
        writes++;
        if (read_valid || first_full) begin
          if (held == 2) error("a write enters with both spill registers full");
          else begin
            entered[held] = cycle;
            held++;
            entries++;
          end
        end
      end
    end
    cycle++;
  end

  // Report at the end of the run. The last instance to report judges all of them: a run that wrote to no spill
  // buffer decoded nothing, so it has no wait to measure and passes with no entry.
  final begin
    for (int i = 0; i < held; i++) age(entered[i], cycle - 1);
    $display("SPILL WAIT %s longest %0d cycles, %0d entries, %0d writes", path, longest, entries, writes);
    if (cleared != 0 || held != 0)
      $display("SPILL WAIT %s of which %0d cleared by reset, %0d held at the end", path, cleared, held);
    if (longest > limit)
      $display("SPILL WAIT FAIL %s longest %0d cycles, over the limit of %0d", path, longest, limit);
    if (errors != 0) $display("SPILL WAIT FAIL %s %0d errors in following the entries", path, errors);

    spill_wait_totals::reported++;
    spill_wait_totals::entries += entries;
    spill_wait_totals::writes += writes;
    if (longest > spill_wait_totals::longest) spill_wait_totals::longest = longest;
    if (spill_wait_totals::reported == spill_wait_totals::instances) begin
      $display("SPILL WAIT all %0d instances longest %0d cycles, %0d entries, %0d writes", spill_wait_totals::instances,
               spill_wait_totals::longest, spill_wait_totals::entries, spill_wait_totals::writes);
      if (spill_wait_totals::writes != 0 && spill_wait_totals::entries == 0)
        $display("SPILL WAIT FAIL no spill entry in any instance over %0d writes, so no wait was measured",
                 spill_wait_totals::writes);
    end
  end

endmodule

bind spill_buffer spill_wait_monitor u_spill_wait (
  .clk         (clk),
  .reset       (reset),
  .read_valid  (read_valid),
  .write_valid (write_valid),
  .first_full  (first_full),
  .second_full (second_full),
  .bank_write  (bank_write)
);
