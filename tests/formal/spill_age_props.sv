// Properties of the B0 spill age logic, bound into spill_buffer
//
// A reference of the plan's spill registers (two entries, drained oldest first, each with its address, data
// and the number of layer ends that it has been held over) runs beside the buffer and is compared with it in
// every cycle: occupancy, ages, the contents of both registers in all eight banks, spill_block, the grants
// and the bank pins. The reference's age stall is the specification's: it is raised in a cycle with a layer
// end (write_valid & write_last) in which an entry that has already been held over one layer end is held
// over another. spill_block must equal the full-register stall of the plan ORed with that term, so the age
// stall rises exactly when an entry is held over its second layer end, and the bank pins must write the
// oldest entry in every read-free cycle, so an aged entry leaves in the next read-free cycle and the loader
// is not granted in it. Comparing every register's contents and every pin write covers all writes, not only a
// chosen one: a write lost, duplicated or reordered shows as a pin write or a register that differs.
//
// The inputs are free, with scan_en at 0 (functional mode), after one reset at the start; reset stays a
// free input afterwards. Three proofs share these properties (tests/formal/spill_age.sby, which also has two
// cover runs that show the properties are not vacuous and a bounded check for the mutants):
//   free      no other constraint. A write that finds both registers full under a read has no register;
//             the plan forbids that input ("the sequencer never lets a write find both registers full"),
//             and the reference drops that write, as the RTL does.
//   honour    SPILL_AGE_HONOUR: no read in the cycle after spill_block. Each entry then raises the age
//             stall for one cycle at most.
//   contract  SPILL_AGE_CONTRACT (with honour): every write is announced by write_next in the cycle
//             before, as the write shifter does. No write is then lost, and the age stall never rises.
//
// The SRAM banks are cut out: the buffer's bank pins are outputs checked here, and bank_read_data is a free
// input, which only feeds read_data (not checked; the unit bench tests the bypass).

module spill_age_props (
    input wire          clk,
    input wire          reset,
    input wire          read_valid,
    input wire [63:0]   read_address,
    input wire          write_valid,
    input wire [63:0]   write_address,
    input wire [511:0]  write_data,
    input wire          write_next,
    input wire          write_last,
    input wire          unload_request,
    input wire [7:0]    unload_word,
    input wire          load_request,
    input wire [7:0]    load_word,
    input wire [511:0]  load_data,
    input wire          unload_grant,
    input wire          load_grant,
    input wire          spill_block,
    input wire          spill_empty,
    input wire [7:0]    bank_enable,
    input wire [7:0]    bank_write,
    input wire [63:0]   bank_word,
    input wire [511:0]  bank_write_data,

    // State of the buffer, from the bind
    input wire          first_full,
    input wire          second_full,
    input wire          first_age,
    input wire          second_age,
    input wire [7:0]    local_first_full,
    input wire [63:0]   first_address,
    input wire [63:0]   second_address,
    input wire [511:0]  first_data,
    input wire [511:0]  second_data
);

    // Reference state: entry 0 is the oldest
    reg         started;
    reg [1:0]   ref_occupancy;
    reg [1:0]   ref_count0;
    reg [1:0]   ref_count1;
    reg         ref_raised0;
    reg [63:0]  ref_address0;
    reg [63:0]  ref_address1;
    reg [511:0] ref_data0;
    reg [511:0] ref_data1;

    // The previous cycle
    reg         past_reset;
    reg         past_block;
    reg         past_next;
    reg         past_age_stall;

    initial started = 1'b0;

    // The cycle by the plan's port priority: a read, else the oldest entry, else the arriving write
    wire       layer_end = write_valid & write_last;
    wire       drain = ~read_valid & (ref_occupancy != 2'd0);
    wire       direct = write_valid & ~read_valid & (ref_occupancy == 2'd0);
    wire       overflow = write_valid & read_valid & (ref_occupancy == 2'd2);
    wire [1:0] remaining = ref_occupancy - {1'b0, drain};
    wire       push = write_valid & ~direct & ~overflow;
    wire [1:0] next_occupancy = remaining + {1'b0, push};
    wire       free_cycle = ~read_valid & (ref_occupancy == 2'd0) & ~write_valid;

    // Entries held over this cycle, in their slots of the next cycle, with the layer ends they were held
    // over before it
    wire       keep0 = remaining != 2'd0;
    wire [1:0] keep0_count = drain ? ref_count1 : ref_count0;
    wire       keep0_raised = drain ? 1'b0 : ref_raised0;
    wire       keep1 = remaining == 2'd2;

    // The specification's age stall: an entry held over its second layer end
    wire       expected_age_stall = layer_end & ((keep0 & (keep0_count != 2'd0)) | (keep1 & (ref_count1 != 2'd0)));
    wire       expected_block = (write_next & (next_occupancy == 2'd2)) | expected_age_stall;

    function automatic [1:0] held_over(input [1:0] count, input end_of_layer);
        held_over = (end_of_layer && count != 2'd2) ? count + 2'd1 : count;
    endfunction

    always @(posedge clk) begin
        started <= started | reset;
        past_reset <= reset;
        past_block <= spill_block;
        past_next <= write_next;
        past_age_stall <= expected_age_stall;
        if (reset) begin
            ref_occupancy <= 2'd0;
            ref_count0 <= 2'd0;
            ref_count1 <= 2'd0;
            ref_raised0 <= 1'b0;
        end else begin
            ref_occupancy <= next_occupancy;
            if (keep0) begin
                ref_count0 <= held_over(keep0_count, layer_end);
                ref_raised0 <= keep0_raised | expected_age_stall;
                if (drain) begin
                    ref_address0 <= ref_address1;
                    ref_data0 <= ref_data1;
                end
            end else begin
                ref_raised0 <= 1'b0;
                if (push) begin
                    ref_count0 <= 2'd0;
                    ref_address0 <= write_address;
                    ref_data0 <= write_data;
                end
            end
            if (keep1) begin
                ref_count1 <= held_over(ref_count1, layer_end);
            end else if (push & keep0) begin
                ref_count1 <= 2'd0;
                ref_address1 <= write_address;
                ref_data1 <= write_data;
            end
        end
    end

    integer bank;

    always @* begin
        // One reset before anything else
        if (!started) assume(reset);

`ifdef SPILL_AGE_CONTRACT
 `define SPILL_AGE_HONOUR
`endif
`ifdef SPILL_AGE_HONOUR
        // The sequencer withholds the read after spill_block (a reset empties the registers, so the read
        // after it is free)
        if (started && !past_reset) assume(!(read_valid && past_block));
`endif
`ifdef SPILL_AGE_CONTRACT
        // The write shifter announces each write a cycle ahead
        if (started) assume(!write_valid || past_next);
`endif

        if (started) begin
            // Occupancy: one for all banks, and each bank's copy of the first register's
            assert(first_full == (ref_occupancy != 2'd0));
            assert(second_full == (ref_occupancy == 2'd2));
            assert(local_first_full == {8{first_full}});
            assert(spill_empty == (ref_occupancy == 2'd0));
            assert(ref_occupancy != 2'd3 && ref_count0 != 2'd3 && ref_count1 != 2'd3);

            // Ages: a register's age bit is set once its entry has been held over a layer end
            if (ref_occupancy != 2'd0) assert(first_age == (ref_count0 != 2'd0));
            if (ref_occupancy == 2'd2) assert(second_age == (ref_count1 != 2'd0));
            if (ref_occupancy == 2'd2) assert(ref_count0 >= ref_count1);

            // Reset clears the ages, and the registers
            if (past_reset) assert(!first_age && !second_age && ref_occupancy == 2'd0 && !ref_raised0);

            // The stall: the full registers of the plan or the age stall of the specification, nothing else
            assert(spill_block == expected_block);
            if (!past_reset) assert(past_block == ((past_next && ref_occupancy == 2'd2) || past_age_stall));

            // Contents of both registers in all eight banks
            if (ref_occupancy != 2'd0) assert(first_address == ref_address0 && first_data == ref_data0);
            if (ref_occupancy == 2'd2) assert(second_address == ref_address1 && second_data == ref_data1);

            // Grants: only in a cycle with no read, no arriving write and empty registers
            assert(unload_grant == (free_cycle && unload_request));
            assert(load_grant == (free_cycle && !unload_request && load_request));

            // Bank pins: one access a bank, by the port priority
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (read_valid) begin
                    assert(bank_enable[bank] && !bank_write[bank] && bank_word[8 * bank +: 8] == read_address[8 * bank +: 8]);
                end else if (ref_occupancy != 2'd0) begin
                    assert(bank_enable[bank] && bank_write[bank] && bank_word[8 * bank +: 8] == ref_address0[8 * bank +: 8]
                           && bank_write_data[64 * bank +: 64] == ref_data0[64 * bank +: 64]);
                end else if (write_valid) begin
                    assert(bank_enable[bank] && bank_write[bank] && bank_word[8 * bank +: 8] == write_address[8 * bank +: 8]
                           && bank_write_data[64 * bank +: 64] == write_data[64 * bank +: 64]);
                end else if (unload_grant && bank < 4) begin
                    assert(bank_enable[bank] && !bank_write[bank] && bank_word[8 * bank +: 8] == unload_word);
                end else if (load_grant) begin
                    assert(bank_enable[bank] && bank_write[bank] && bank_word[8 * bank +: 8] == load_word
                           && bank_write_data[64 * bank +: 64] == load_data[64 * bank +: 64]);
                end else begin
                    assert(!bank_enable[bank] && !bank_write[bank]);
                end
            end

            // The entry that raised an age stall is the oldest, so the next read-free cycle writes it to every
            // bank, ahead of the unloader and the loader
            if (ref_raised0) assert(ref_occupancy != 2'd0 && ref_count0 == 2'd2);
            if (ref_raised0 && !read_valid) assert(bank_write == 8'hff && !load_grant && !unload_grant);

`ifdef SPILL_AGE_HONOUR
            // Each entry raises the age stall once: the read-free cycle after it drains the entry
            assert(!(expected_age_stall && keep0_raised));
            if (ref_raised0) assert(past_age_stall && !past_reset);
`endif
`ifdef SPILL_AGE_REACH
            // The properties above are not vacuous: with free inputs the age stall is raised, and the aged entry
            // drains with the loader waiting
            cover(expected_age_stall && !write_next);
            cover(ref_raised0 && !read_valid && load_request);
`endif
`ifdef SPILL_AGE_REACH_CONTRACT
            // Under the contract the registers fill, a write meets them, an entry is held over a layer end, and
            // the aged entry drains at the next layer end, so the contract's assumptions are not vacuous
            cover(second_full && write_valid);
            cover(ref_occupancy == 2'd2 && ref_count0 == 2'd1 && layer_end && !read_valid);
`endif
`ifdef SPILL_AGE_CONTRACT
            // No write finds both registers full under a read, so none is lost; an aged entry always has a
            // younger one behind it, the second register never holds an aged entry, and no entry is held over
            // two layer ends: the age stall never rises
            assert(!overflow);
            if (ref_occupancy != 2'd0 && ref_count0 != 2'd0) assert(ref_occupancy == 2'd2 && ref_count0 == 2'd1);
            if (ref_occupancy == 2'd2) assert(ref_count1 == 2'd0);
            assert(!expected_age_stall);
`endif
        end
    end

endmodule

bind spill_buffer spill_age_props u_spill_age_props (
    .*,
    .local_first_full ({g_bank[7].local_first_full, g_bank[6].local_first_full, g_bank[5].local_first_full,
                        g_bank[4].local_first_full, g_bank[3].local_first_full, g_bank[2].local_first_full,
                        g_bank[1].local_first_full, g_bank[0].local_first_full}),
    .first_address    ({g_bank[7].first_address, g_bank[6].first_address, g_bank[5].first_address,
                        g_bank[4].first_address, g_bank[3].first_address, g_bank[2].first_address,
                        g_bank[1].first_address, g_bank[0].first_address}),
    .second_address   ({g_bank[7].second_address, g_bank[6].second_address, g_bank[5].second_address,
                        g_bank[4].second_address, g_bank[3].second_address, g_bank[2].second_address,
                        g_bank[1].second_address, g_bank[0].second_address}),
    .first_data       ({g_bank[7].first_data, g_bank[6].first_data, g_bank[5].first_data,
                        g_bank[4].first_data, g_bank[3].first_data, g_bank[2].first_data,
                        g_bank[1].first_data, g_bank[0].first_data}),
    .second_data      ({g_bank[7].second_data, g_bank[6].second_data, g_bank[5].second_data,
                        g_bank[4].second_data, g_bank[3].second_data, g_bank[2].second_data,
                        g_bank[1].second_data, g_bank[0].second_data})
);
