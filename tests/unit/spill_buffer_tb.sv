// Spill buffer testbench

`timescale 1ns / 1ps

module spill_buffer_tb;

    localparam int BANKS = 8;
    localparam int MIN_HITS = 8;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // Sequencer, write shifter, unloader and loader side
    logic         read_valid = 1'b0;
    logic [63:0]  read_address = '0;
    logic         write_valid = 1'b0;
    logic [63:0]  write_address = '0;
    logic [511:0] write_data = '0;
    logic         write_next = 1'b0;
    logic         unload_request = 1'b0;
    logic [7:0]   unload_word = '0;
    logic         load_request = 1'b0;
    logic [7:0]   load_word = '0;
    logic [511:0] load_data = '0;

    wire          unload_grant;
    wire          load_grant;
    wire [511:0]  read_data;
    wire          spill_block;
    wire          spill_empty;
    wire [7:0]    bank_enable;
    wire [7:0]    bank_write;
    wire [63:0]   bank_word;
    wire [511:0]  bank_write_data;
    wire [511:0]  bank_read_data;

    spill_buffer u_spill (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_next      (write_next),
        .unload_request  (unload_request),
        .unload_word     (unload_word),
        .load_request    (load_request),
        .load_word       (load_word),
        .load_data       (load_data),
        .unload_grant    (unload_grant),
        .load_grant      (load_grant),
        .read_data       (read_data),
        .spill_block     (spill_block),
        .spill_empty     (spill_empty),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_word       (bank_word),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data)
    );

    // Eight banks on the pins, and the bypass branch taken in each
    int   dut_first_hits = 0;
    int   dut_second_hits = 0;
    logic read_delayed = 1'b0;

    always @(posedge clk) read_delayed <= read_valid;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            bank_sram u_bank (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .address    (bank_word[8 * bank +: 8]),
                .write_data (bank_write_data[64 * bank +: 64]),
                .read_data  (bank_read_data[64 * bank +: 64])
            );

            always @(posedge clk) begin
                if (!reset && read_delayed) begin
                    if (u_spill.g_bank[bank].second_hit) dut_second_hits++;
                    else if (u_spill.g_bank[bank].first_hit) dut_first_hits++;
                end
            end
        end
    endgenerate

    // Model of the plan: per bank, the latest write to each word, and the spill registers as a
    // queue of at most two writes, oldest first, with one occupancy for all banks
    logic [63:0] latest [BANKS][256];
    bit          known [BANKS][256];
    logic [7:0]  queue_address [BANKS][$];
    logic [63:0] queue_data [BANKS][$];
    int          occupancy = 0;

    // Reads in flight, compared two cycles after the read
    logic [511:0] expected_data [$];
    bit           expected_valid [$];
    bit           expected_known [$];
    logic [63:0]  expected_address [$];

    int errors = 0;
    int cycle_count = 0;
    int reads = 0;
    int writes = 0;
    int loads = 0;
    int unloads = 0;
    int model_first_hits = 0;
    int model_second_hits = 0;
    int model_both_hits = 0;
    int spill_stalls = 0;
    bit next_write = 1'b0;
    bit block_seen = 1'b0;

    task automatic error(input string what);
        errors++;
        if (errors <= 20) $display("ERROR in cycle %0d: %s", cycle_count, what);
    endtask

    function automatic logic [63:0] word_data(input int bank_index, input int address);
        return {8'(bank_index), 8'(address), 16'($urandom), 32'($urandom)};
    endfunction

    // Drive one cycle: inputs after the edge, checks before the next
    task automatic step(input bit read, input logic [63:0] read_words, input bit write_now,
                        input logic [63:0] write_words, input bit write_after,
                        input bit unload = 1'b0, input bit load = 1'b0);
        logic [511:0] data;
        logic [511:0] want;
        bit           want_known;
        bit           free;
        int           index;

        for (int b = 0; b < BANKS; b++) data[64 * b +: 64] = word_data(b, int'(write_words[8 * b +: 8]));
        read_valid = read;
        read_address = read_words;
        write_valid = write_now;
        write_address = write_words;
        write_data = data;
        write_next = write_after;
        unload_request = unload;
        unload_word = 8'($urandom_range(3));
        load_request = load;
        load_word = 8'($urandom_range(3));
        for (int b = 0; b < BANKS; b++) load_data[64 * b +: 64] = word_data(b, int'(load_word));
        #0.5;

        // Check the write shifter's promise and the occupancy
        if (write_now !== next_write) error("test error: a write arrives without write_next in the cycle before");
        if (read && block_seen) error("test error: a read follows spill_block");
        if (spill_empty !== (occupancy == 0)) error($sformatf("spill_empty is %b with %0d spill registers in use", spill_empty, occupancy));

        // Check the free cycle and the grants
        free = !read && !write_now && occupancy == 0;
        if (unload_grant !== (free && unload)) error($sformatf("unload_grant is %b, free cycle %b, request %b", unload_grant, free, unload));
        if (load_grant !== (free && !unload && load)) error($sformatf("load_grant is %b, free cycle %b, requests %b %b", load_grant, free, unload, load));

        // Check the read data of the read two cycles back
        if (expected_valid.size() == 2) begin
            if (expected_valid[0] && expected_known[0] && read_data !== expected_data[0])
                error($sformatf("read of %h gives %h, expected %h", expected_address[0], read_data, expected_data[0]));
            void'(expected_valid.pop_front());
            void'(expected_known.pop_front());
            void'(expected_data.pop_front());
            void'(expected_address.pop_front());
        end

        // Expect the latest write before this cycle, and count where the model finds it
        want_known = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
            index = int'(read_words[8 * b +: 8]);
            want[64 * b +: 64] = latest[b][index];
            want_known &= known[b][index];
            if (read) begin
                if (occupancy == 2 && queue_address[b][1] == index) begin
                    model_second_hits++;
                    if (queue_address[b][0] == index) model_both_hits++;
                end else if (occupancy >= 1 && queue_address[b][0] == index) begin
                    model_first_hits++;
                end
            end
        end
        expected_valid.push_back(read);
        expected_known.push_back(want_known);
        expected_data.push_back(want);
        expected_address.push_back(read_words);
        block_seen = spill_block;
        if (spill_block) spill_stalls++;

        // Spill_block from the occupancy of the next cycle
        if (spill_block !== (write_after && (read ? occupancy + int'(write_now) : (occupancy > 0 ? occupancy - 1 + int'(write_now) : 0)) == 2))
            error($sformatf("spill_block is %b with occupancy %0d, read %b, write %b, next write %b",
                            spill_block, occupancy, read, write_now, write_after));

        @(posedge clk);

        // Update the model with the cycle that ended
        for (int b = 0; b < BANKS; b++) begin
            if (read) begin
                if (write_now) begin
                    queue_address[b].push_back(write_words[8 * b +: 8]);
                    queue_data[b].push_back(data[64 * b +: 64]);
                end
            end else if (occupancy > 0) begin
                void'(queue_address[b].pop_front());
                void'(queue_data[b].pop_front());
                if (write_now) begin
                    queue_address[b].push_back(write_words[8 * b +: 8]);
                    queue_data[b].push_back(data[64 * b +: 64]);
                end
            end
            if (write_now) begin
                latest[b][write_words[8 * b +: 8]] = data[64 * b +: 64];
                known[b][write_words[8 * b +: 8]] = 1'b1;
            end
            if (free && !unload && load) begin
                latest[b][load_word] = load_data[64 * b +: 64];
                known[b][load_word] = 1'b1;
            end
        end
        occupancy = queue_address[0].size();
        if (occupancy > 2) error($sformatf("%0d writes wait for the bank port", occupancy));
        next_write = write_after;
        cycle_count++;
        reads += int'(read);
        writes += int'(write_now);
        loads += int'(free && !unload && load);
        unloads += int'(free && unload);
        #0.25;
    endtask

    // Same word in every bank
    function automatic logic [63:0] all_banks(input int address);
        return {8{8'(address)}};
    endfunction

    // Different words in the banks
    function automatic logic [63:0] spread(input int address);
        logic [63:0] words;
        for (int b = 0; b < BANKS; b++) words[8 * b +: 8] = 8'((address + b) % 4);
        return words;
    endfunction

    task automatic idle(input int cycles);
        repeat (cycles) step(1'b0, '0, next_write, spread(0), 1'b0);
    endtask

    int passed = 0;
    int failed = 0;
    int errors_before = 0;

    task automatic finish_phase(input string name);
        if (errors == errors_before) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors - errors_before);
        end
        errors_before = errors;
    endtask

    // Fill both spill registers under reads, then read the second, the first, and an address in
    // neither; a: address of the first write, b: of the second
    task automatic fill_and_read(input logic [63:0] a, input logic [63:0] b, input logic [63:0] other);
        step(1'b0, '0, 1'b0, '0, 1'b1);
        step(1'b1, other, 1'b1, a, 1'b1);
        step(1'b1, other, 1'b1, b, 1'b0);
        step(1'b1, b, 1'b0, '0, 1'b0);
        step(1'b1, a, 1'b0, '0, 1'b0);
        step(1'b1, other, 1'b0, '0, 1'b0);
        idle(4);
    endtask

    initial begin
        int first_before;
        int second_before;
        int both_before;
        bit read;
        bit write_after;

        for (int b = 0; b < BANKS; b++) for (int i = 0; i < 256; i++) known[b][i] = 1'b0;
        repeat (4) @(posedge clk);
        #0.25;
        reset = 1'b0;

        // Give words 0 to 3 of every bank a value through the loader
        $display("loading words 0 to 3 of every bank");
        while (!(known[0][0] && known[0][1] && known[0][2] && known[0][3])) step(1'b0, '0, 1'b0, '0, 1'b0, 1'b0, 1'b1);
        idle(2);
        finish_phase("loads");

        // Both spill registers full, each read in turn
        $display("directed: second register, then first, then neither");
        second_before = model_second_hits;
        first_before = model_first_hits;
        fill_and_read(all_banks(1), all_banks(2), all_banks(3));
        fill_and_read(spread(0), spread(1), spread(2));
        if (model_second_hits - second_before != 2 * BANKS || model_first_hits - first_before != 2 * BANKS)
            error($sformatf("directed reads hit the second register %0d and the first %0d times, expected %0d each",
                            model_second_hits - second_before, model_first_hits - first_before, 2 * BANKS));
        finish_phase("second and first spill register");

        // Both spill registers hold the same word, and the newer write must win
        $display("directed: both registers hold the word");
        both_before = model_both_hits;
        fill_and_read(all_banks(2), all_banks(2), all_banks(0));
        fill_and_read(spread(3), spread(3), spread(1));
        if (model_both_hits - both_before != 4 * BANKS)
            error($sformatf("directed reads hit both registers %0d times, expected %0d", model_both_hits - both_before, 4 * BANKS));
        finish_phase("both spill registers");

        // Random traffic on four words, with spill stalls, the unloader and the loader
        $display("random traffic, 20000 cycles");
        write_after = 1'b0;
        for (int cycle = 0; cycle < 20000; cycle++) begin
            read = $urandom_range(99) < 60 && !block_seen;
            step(read, spread($urandom_range(3)) ^ {8{8'($urandom_range(1))}},
                 next_write, spread($urandom_range(3)) ^ {8{8'($urandom_range(1))}},
                 $urandom_range(99) < 55, $urandom_range(99) < 20, $urandom_range(99) < 30);
        end
        idle(6);
        finish_phase("random traffic");

        // Every write reached its bank in order
        $display("reading back words 0 to 3 of every bank");
        for (int i = 0; i < 4; i++) begin
            step(1'b1, all_banks(i), 1'b0, '0, 1'b0);
            step(1'b1, spread(i), 1'b0, '0, 1'b0);
        end
        idle(3);
        finish_phase("bank contents");

        // The branch count of the bypass must match the model's
        $display("reads %0d, writes %0d, loads %0d, unloads %0d, spill stalls %0d", reads, writes, loads, unloads, spill_stalls);
        $display("bypass from the second register: %0d in the buffer, %0d in the model (%0d with both registers on the word)",
                 dut_second_hits, model_second_hits, model_both_hits);
        $display("bypass from the first register: %0d in the buffer, %0d in the model", dut_first_hits, model_first_hits);
        if (dut_second_hits != model_second_hits || dut_first_hits != model_first_hits)
            error("the buffer's bypass counts differ from the model's");
        if (model_second_hits < MIN_HITS || model_both_hits < MIN_HITS || model_first_hits < MIN_HITS)
            error($sformatf("fewer than %0d hits of a kind", MIN_HITS));
        finish_phase("bypass counts");

        $display("%0d phases passed, %0d failed", passed, failed);
        if (failed == 0 && errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #200000;
        $display("ERROR: watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
