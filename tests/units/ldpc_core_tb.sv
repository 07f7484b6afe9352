// Decoder core testbench
`timescale 1ns / 1ps

// Failures seen by the bound checkers
package ldpc_core_tb_errors;

    int count = 0;
    int bypass_reads = 0;
    int spill_cycles = 0;
    int spill_stalls = 0;

    function automatic void report(input string what);
        count++;
        if (count <= 20) begin
            $display("FAIL: %s at %0t", what, $time);
        end
    endfunction

endpackage

module ldpc_core_tb;

    parameter NM = 5;

    localparam [9:0] ENABLE = 10'h000;
    localparam [9:0] MODE = 10'h001;
    localparam [9:0] STATUS = 10'h002;
    localparam [9:0] CLEAR = 10'h003;
    localparam [9:0] ITER_CYCLES = 10'h004;
    localparam [9:0] DECODED = 10'h005;
    localparam [9:0] TABLE = 10'h010;

    // Receiver depth, at least three for a registered ready
    localparam int DEPTH = 4;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // Core ports
    logic        ch_valid = 1'b0;
    logic        ch_ready;
    logic [63:0] ch_data = 64'd0;
    logic        hd_valid;
    logic        hd_ready = 1'b0;
    logic [63:0] hd_data;
    logic        hd_last;
    logic        hd_fail;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [9:0]  cfg_addr = 10'd0;
    logic [31:0] cfg_wdata = 32'd0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic [3:0]  scan_out;
    logic [1:0]  eco_out;

    ldpc_core #(
        .NM (NM)
    ) dut (
        .clk_dec   (clk),
        .rst_n     (rst_n),
        .ch_valid  (ch_valid),
        .ch_ready  (ch_ready),
        .ch_data   (ch_data),
        .hd_valid  (hd_valid),
        .hd_ready  (hd_ready),
        .hd_data   (hd_data),
        .hd_last   (hd_last),
        .hd_fail   (hd_fail),
        .cfg_req   (cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out),
        .eco_in    (2'd0),
        .eco_out   (eco_out)
    );

    // Results
    int passed = 0;
    int failed = 0;
    string cases = "tests/cases";

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // Read a hex file of one value a line, skipping comments
    function automatic int read_hex(input string path, ref logic [63:0] values[$]);
        int    handle;
        string line;
        logic [63:0] value;
        values.delete();
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return -1;
        end
        while ($fgets(line, handle) > 0) begin
            if (line.len() >= 2 && line.substr(0, 1) == "//") begin
                continue;
            end
            if ($sscanf(line, "%h", value) == 1) begin
                values.push_back(value);
            end
        end
        $fclose(handle);
        return values.size();
    endfunction

    // Configuration port, four-phase
    task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] value);
        int wait_cycles;
        @(posedge clk);
        cfg_we <= write;
        cfg_addr <= address;
        cfg_wdata <= data;
        cfg_req <= 1'b1;
        wait_cycles = 0;
        do begin
            @(posedge clk);
            wait_cycles++;
        end while (cfg_ack !== 1'b1 && wait_cycles < 100);
        if (cfg_ack !== 1'b1) begin
            $display("FAIL: no acknowledge for address %03h", address);
            failed++;
        end
        value = cfg_rdata;
        cfg_req <= 1'b0;
        wait_cycles = 0;
        do begin
            @(posedge clk);
            wait_cycles++;
        end while (cfg_ack !== 1'b0 && wait_cycles < 100);
    endtask

    task automatic cfg_write(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] unused;
        cfg_access(1'b1, address, data, unused);
    endtask

    task automatic cfg_read(input logic [9:0] address, output logic [31:0] value);
        cfg_access(1'b0, address, 32'd0, value);
    endtask

    // Channel sender with a registered ready
    logic [63:0] send_queue[$];
    logic        ready_copy = 1'b0;
    bit          send_fast = 1'b1;
    int          send_idle = 0;

    always @(posedge clk) begin
        ready_copy <= ch_ready;
        if (!rst_n) begin
            ch_valid <= 1'b0;
            send_queue.delete();
        end else if ((send_fast ? ch_ready : ready_copy) && send_queue.size() > 0 && $urandom_range(99) >= send_idle) begin
            ch_valid <= 1'b1;
            ch_data <= send_queue.pop_front();
        end else begin
            ch_valid <= 1'b0;
            ch_data <= {$urandom, $urandom};
        end
    end

    // Decoded word receiver
    logic [65:0] receive_queue[$];
    logic        ready_1 = 1'b0;
    logic        ready_2 = 1'b0;
    int          drain = 100;
    int          stall_percent = 0;
    int          stall_left = 0;
    int          link_errors = 0;
    int          arrived_codewords = 0;

    always @(posedge clk) begin
        int occupancy;
        ready_1 <= hd_ready;
        ready_2 <= ready_1;
        if (!rst_n) begin
            hd_ready <= 1'b0;
            receive_queue.delete();
        end else begin
            if (hd_valid === 1'b1) begin
                if (ready_2 !== 1'b1) begin
                    $display("FAIL: decoded word sent without ready at %0t", $time);
                    link_errors++;
                end
                if (receive_queue.size() >= DEPTH) begin
                    $display("FAIL: decoded word overflows the receiver at %0t", $time);
                    link_errors++;
                end
                receive_queue.push_back({hd_fail, hd_last, hd_data});
                arrived_codewords += hd_last;
            end
            occupancy = receive_queue.size();
            if (stall_left > 0) begin
                stall_left--;
            end else if ($urandom_range(999) < 10 * stall_percent) begin
                stall_left = $urandom_range(400);
            end else if (occupancy > 0 && $urandom_range(99) < drain) begin
                take_word(receive_queue.pop_front());
                occupancy--;
            end
            hd_ready <= occupancy + ready_1 + hd_ready + 1 <= DEPTH;
        end
    end

    // Expected words and the checker
    logic [63:0] expected[$];
    int          word_index = 0;
    int          codeword_index = 0;
    int          codeword_errors = 0;
    int          received_codewords = 0;
    int          expected_fails = 0;
    string       set_name = "";
    bit          discard = 1'b0;

    task automatic take_word(input logic [65:0] word);
        logic [63:0] want;
        bit          last;
        if (discard) begin
            return;
        end
        want = expected[17 * codeword_index + word_index];
        last = word_index == 15;
        if (word[63:0] !== want) begin
            if (codeword_errors < 4) begin
                $display("  %s codeword %0d word %0d: got %016h, expected %016h", set_name, codeword_index, word_index, word[63:0], want);
            end
            codeword_errors++;
        end
        if (word[64] !== last) begin
            $display("  %s codeword %0d word %0d: last flag %b", set_name, codeword_index, word_index, word[64]);
            codeword_errors++;
        end
        if (word[65] !== (last ? expected[17 * codeword_index + 16][0] : 1'b0)) begin
            $display("  %s codeword %0d word %0d: fail flag %b", set_name, codeword_index, word_index, word[65]);
            codeword_errors++;
        end
        if (last) begin
            check(codeword_errors == 0, $sformatf("%s codeword %0d", set_name, codeword_index));
            $display("  %s codeword %0d: %s (fail flag %0d) at %0t", set_name, codeword_index, codeword_errors == 0 ? "ok" : "wrong", word[65], $time);
            codeword_errors = 0;
            word_index = 0;
            codeword_index++;
            received_codewords++;
        end else begin
            word_index++;
        end
    endtask

    // Wait until the core reports idle
    task automatic wait_idle(input string what);
        logic [31:0] status;
        int tries;
        tries = 0;
        do begin
            cfg_read(STATUS, status);
            tries++;
        end while (status[0] !== 1'b1 && tries < 2000);
        check(status[0] === 1'b1, $sformatf("core idle before %s", what));
    endtask

    // Load a profile in the documented order
    task automatic configure(input string table_file, input bit early_stop, input int iterations, output int gap);
        logic [63:0] values[$];
        logic [31:0] value;
        int count;
        count = read_hex({cases, "/", table_file}, values);
        if (count != 17) begin
            $fatal(1, "cannot read %s/%s (%0d values)", cases, table_file, count);
        end
        cfg_write(ENABLE, 32'd0);
        wait_idle(table_file);
        cfg_write(CLEAR, 32'h2);
        for (int entry = 0; entry < 16; entry++) begin
            cfg_write(TABLE + entry[9:0], values[entry][31:0]);
        end
        gap = values[16] < 3 ? 3 : int'(values[16]);
        cfg_write(MODE, {20'd0, values[16][3:0], iterations[3:0], 3'd0, early_stop});
        cfg_read(STATUS, value);
        check(value[1] === 1'b0, {"no refusal while loading ", table_file});
        for (int entry = 0; entry < 16; entry++) begin
            cfg_read(TABLE + entry[9:0], value);
            check(value === values[entry][31:0], $sformatf("%s entry %0d reads back", table_file, entry));
        end
        cfg_write(ENABLE, 32'd1);
        cfg_read(ENABLE, value);
        check(value === 32'd1, "enable set");
    endtask

    // Send every codeword of a set and wait for all of them
    task automatic run_set(input string name, input string table_file, input bit early_stop, input int iterations, input bit fast, input int idle, input int drain_percent, input int stalls, input int disable_at);
        logic [63:0] messages[$];
        logic [31:0] decoded_start;
        logic [31:0] decoded_end;
        logic [15:0] difference;
        logic [31:0] longest;
        int count;
        int codewords;
        int timeout;
        int gap;
        int bypass_start;
        int arrived_start;
        int spill_start;
        int stall_start;
        set_name = name;
        if (read_hex({cases, "/", name, "_ch.hex"}, messages) < 512 || read_hex({cases, "/", name, "_out.hex"}, expected) < 17) begin
            $fatal(1, "cannot read the vectors of %s in %s", name, cases);
        end
        codewords = messages.size() / 512;
        check(expected.size() == 17 * codewords, $sformatf("%s vector files agree", name));
        expected_fails = 0;
        for (int index = 0; index < codewords; index++) begin
            expected_fails += expected[17 * index + 16][0];
        end
        $display("%s: %0d codewords, early stop %0d, %s sender, %0d%% idle, %0d%% drain, %0d%% stalls", name, codewords, early_stop, fast ? "fast" : "slow", idle, drain_percent, stalls);
        configure(table_file, early_stop, iterations, gap);
        cfg_write(ITER_CYCLES, 32'd0);
        cfg_read(DECODED, decoded_start);
        send_fast = fast;
        send_idle = idle;
        drain = drain_percent;
        stall_percent = stalls;
        bypass_start = ldpc_core_tb_errors::bypass_reads;
        spill_start = ldpc_core_tb_errors::spill_cycles;
        stall_start = ldpc_core_tb_errors::spill_stalls;
        word_index = 0;
        codeword_index = 0;
        received_codewords = 0;
        arrived_start = arrived_codewords;
        for (int index = 0; index < messages.size(); index++) begin
            send_queue.push_back(messages[index]);
        end

        // Clear the enable in the middle of the stream: codewords already started finish, the rest wait
        if (disable_at > 0) begin
            repeat (disable_at) @(posedge clk);
            cfg_write(ENABLE, 32'd0);
            wait_idle({name, " disabled"});
            count = send_queue.size();
            check(count % 512 == 0, $sformatf("%s: disabled core stops at a codeword boundary (%0d messages left)", name, count));
            check(arrived_codewords - arrived_start == codewords - count / 512, $sformatf("%s: %0d started codewords returned while disabled", name, arrived_codewords - arrived_start));
            $display("%s: enable cleared, %0d codewords returned, %0d waiting", name, arrived_codewords - arrived_start, count / 512);
            cfg_write(ENABLE, 32'd1);
        end

        timeout = 0;
        while (received_codewords < codewords && timeout < 8000 * codewords + 20000) begin
            @(posedge clk);
            timeout++;
        end
        check(received_codewords == codewords, $sformatf("%s: %0d of %0d codewords returned", name, received_codewords, codewords));
        wait_idle({name, " ends"});
        cfg_read(DECODED, decoded_end);
        difference = decoded_end[15:0] - decoded_start[15:0];
        count = int'(difference);
        check(count == codewords, $sformatf("%s: DECODED counts %0d codewords", name, count));
        difference = decoded_end[31:16] - decoded_start[31:16];
        count = int'(difference);
        check(count == expected_fails, $sformatf("%s: DECODED counts %0d failures, expected %0d", name, count, expected_fails));
        cfg_read(ITER_CYCLES, longest);
        $display("%s: longest iteration %0d cycles, %0d cycles in all", name, longest[15:0], timeout);
        $display("%s: %0d cycles with spilled writes, %0d spill stalls, %0d bypassed reads", name, ldpc_core_tb_errors::spill_cycles - spill_start, ldpc_core_tb_errors::spill_stalls - stall_start, ldpc_core_tb_errors::bypass_reads - bypass_start);
        check(int'(longest[15:0]) >= 64 * (4 + gap) && longest[15:0] < 16'd4000, $sformatf("%s: ITER_CYCLES %0d in range", name, longest[15:0]));
    endtask

    // Refusal rule
    task automatic check_refusal();
        logic [31:0] value;
        logic [31:0] mode;
        logic [31:0] entry;
        $display("refusal: configuration writes while enabled");
        cfg_read(MODE, mode);
        cfg_read(TABLE + 10'd3, entry);
        cfg_write(MODE, mode ^ 32'h1);
        cfg_read(STATUS, value);
        check(value[1] === 1'b1 && value[2] === 1'b1, "MODE write while enabled is refused");
        cfg_read(MODE, value);
        check(value === mode, "refused MODE write keeps the value");
        cfg_write(TABLE + 10'd3, entry ^ 32'h7);
        cfg_read(TABLE + 10'd3, value);
        check(value === entry, "refused TABLE write keeps the value");
        cfg_write(ENABLE, 32'd0);
        cfg_write(ENABLE, 32'd1);
        cfg_read(ENABLE, value);
        check(value === 32'd0, "enable stays 0 while refused");
        cfg_write(CLEAR, 32'h2);
        cfg_read(STATUS, value);
        check(value[1] === 1'b0, "CLEAR clears the refused flag");
        cfg_write(ENABLE, 32'd1);
        cfg_read(ENABLE, value);
        check(value === 32'd1, "enable sets after CLEAR");
    endtask

    // Disabled core takes no codeword
    task automatic check_disabled(input string name);
        logic [63:0] messages[$];
        int count;
        $display("disable: a codeword waits while the enable is clear");
        count = read_hex({cases, "/", name, "_ch.hex"}, messages);
        cfg_write(ENABLE, 32'd0);
        wait_idle("disable test");
        for (int index = 0; index < 512 && index < count; index++) begin
            send_queue.push_back(messages[index]);
        end
        repeat (300) @(posedge clk);
        check(send_queue.size() == 512, $sformatf("no message taken while disabled (%0d left)", send_queue.size()));
        send_queue.delete();
    endtask

    // Reset keeps the table and clears the rest
    task automatic check_reset(input string table_file);
        logic [63:0] values[$];
        logic [31:0] value;
        void'(read_hex({cases, "/", table_file}, values));
        $display("reset: table kept, registers cleared");
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        cfg_read(MODE, value);
        check(value === 32'h0000_0580, $sformatf("MODE resets to %08h", value));
        cfg_read(ENABLE, value);
        check(value === 32'd0, "ENABLE resets to 0");
        cfg_read(DECODED, value);
        check(value === 32'd0, "DECODED resets to 0");
        for (int entry = 0; entry < 16; entry++) begin
            cfg_read(TABLE + entry[9:0], value);
            check(value === values[entry][31:0], $sformatf("table entry %0d kept through reset", entry));
        end
    endtask

    // Reset in the middle of a decode
    task automatic check_reset_busy(input string name, input string table_file);
        logic [63:0] messages[$];
        int gap;
        $display("reset: in the middle of a decode");
        void'(read_hex({cases, "/", name, "_ch.hex"}, messages));
        configure(table_file, 1'b1, 8, gap);
        discard = 1'b1;
        for (int index = 0; index < 1024 && index < messages.size(); index++) begin
            send_queue.push_back(messages[index]);
        end
        repeat (1500) @(posedge clk);
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        word_index = 0;
        codeword_index = 0;
        rst_n <= 1'b1;
        discard = 1'b0;
        repeat (4) @(posedge clk);
        wait_idle("reset in a decode");
    endtask

    // Sequence
    initial begin
        int gap;
        string extra_set;
        string extra_table;
        int    extra_early_stop;
        int    extra_iterations;
        if ($value$plusargs("cases=%s", cases)) begin
            $display("vectors from %s", cases);
        end
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        configure("table_default.hex", 1'b1, 8, gap);
        check_refusal();
        run_set("default_es", "table_default.hex", 1'b1, 8, 1'b1, 0, 100, 0, 0);
        run_set("default_noes", "table_default.hex", 1'b0, 8, 1'b0, 20, 35, 2, 0);
        check_disabled("default_fail");
        run_set("default_fail", "table_default.hex", 1'b1, 8, 1'b1, 5, 70, 1, 1300);
        check_reset("table_default.hex");
        check_reset_busy("stress_es", "table_stress.hex");
        run_set("stress_es", "table_stress.hex", 1'b1, 8, 1'b0, 10, 50, 3, 0);

        // Optional extra set with a table of its own
        if ($value$plusargs("extra_set=%s", extra_set) && $value$plusargs("extra_table=%s", extra_table)) begin
            if (!$value$plusargs("extra_early_stop=%d", extra_early_stop)) begin
                extra_early_stop = 1;
            end
            if (!$value$plusargs("extra_iterations=%d", extra_iterations)) begin
                extra_iterations = 8;
            end
            run_set(extra_set, extra_table, extra_early_stop != 0, extra_iterations, 1'b0, 10, 50, 3, 0);
        end

        check(scan_out === 4'd0 && eco_out === 2'd0, "scan_out and eco_out are 0");
        check(link_errors == 0, $sformatf("%0d link errors", link_errors));
        check(ldpc_core_tb_errors::count == 0, $sformatf("%0d internal check failures", ldpc_core_tb_errors::count));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "ldpc_core_tb: %0d checks failed", failed);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("FAIL: watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "ldpc_core_tb: watchdog");
    end

endmodule

// Internal checks of the bank arbitration
module spill_buffer_checks (
    input logic         clk,
    input logic         reset,
    input logic         read_valid,
    input logic [63:0]  read_address,
    input logic         write_valid,
    input logic [63:0]  write_address,
    input logic [511:0] write_data,
    input logic         first_full,
    input logic         second_full,
    input logic         unload_grant,
    input logic         load_grant,
    input logic [7:0]   load_word,
    input logic [511:0] load_data,
    input logic [7:0]   bank_write,
    input logic [63:0]  bank_word,
    input logic [511:0] bank_write_data,
    input logic [511:0] read_data,
    input logic         spill_block
);

    logic [71:0] arrivals[8][$];
    logic [63:0] shadow[8][256];
    bit          known[8][256];
    logic [63:0] want_1[8];
    logic [63:0] want_2[8];
    bit          known_1[8];
    bit          known_2[8];
    bit          check_1;
    bit          check_2;
    bit          unload_1;
    bit          unload_2;
    bit          armed = 1'b0;

    initial begin
        for (int bank = 0; bank < 8; bank++) begin
            for (int word = 0; word < 256; word++) begin
                known[bank][word] = 1'b0;
            end
        end
        check_1 = 1'b0;
        check_2 = 1'b0;
    end

    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b1;
            // Writes still spilled at a reset are lost with their codeword
            for (int bank = 0; bank < 8; bank++) begin
                arrivals[bank].delete();
                for (int word = 0; word < 256; word++) begin
                    known[bank][word] <= 1'b0;
                end
            end
            check_1 <= 1'b0;
            check_2 <= 1'b0;
        end else if (armed) begin
            // Empty spill registers leave no write behind
            for (int bank = 0; bank < 8; bank++) begin
                if (!first_full && arrivals[bank].size() != 0) begin
                    ldpc_core_tb_errors::report($sformatf("bank %0d lost %0d writes", bank, arrivals[bank].size()));
                    arrivals[bank].delete();
                end
            end

            // Spill use
            if (first_full) begin
                ldpc_core_tb_errors::spill_cycles++;
            end
            if (spill_block) begin
                ldpc_core_tb_errors::spill_stalls++;
            end
            if (read_valid) begin
                for (int bank = 0; bank < 8; bank++) begin
                    for (int entry = 0; entry < arrivals[bank].size(); entry++) begin
                        if (arrivals[bank][entry][71:64] == read_address[8 * bank +: 8]) begin
                            ldpc_core_tb_errors::bypass_reads++;
                        end
                    end
                end
            end

            // A write never finds both spill registers full
            if (write_valid && read_valid && second_full) begin
                ldpc_core_tb_errors::report("spill overflow");
            end

            // Read data matches the latest write that has passed
            if (check_2) begin
                for (int bank = 0; bank < 8; bank++) begin
                    if (known_2[bank] && (!unload_2 || bank < 4) && read_data[64 * bank +: 64] !== want_2[bank]) begin
                        ldpc_core_tb_errors::report($sformatf("bank %0d read data %016h, latest write %016h", bank, read_data[64 * bank +: 64], want_2[bank]));
                    end
                end
            end
            check_2 <= check_1;
            unload_2 <= unload_1;
            want_2 <= want_1;
            known_2 <= known_1;
            check_1 <= read_valid || unload_grant;
            unload_1 <= unload_grant;
            for (int bank = 0; bank < 8; bank++) begin
                want_1[bank] <= shadow[bank][read_valid ? read_address[8 * bank +: 8] : bank_word[8 * bank +: 8]];
                known_1[bank] <= known[bank][read_valid ? read_address[8 * bank +: 8] : bank_word[8 * bank +: 8]];
            end

            // A read never meets a write of the same word
            for (int bank = 0; bank < 8; bank++) begin
                if (read_valid && write_valid && read_address[8 * bank +: 8] == write_address[8 * bank +: 8]) begin
                    ldpc_core_tb_errors::report($sformatf("bank %0d read meets a write of word %02h", bank, read_address[8 * bank +: 8]));
                end
            end

            // Every arriving write reaches its bank, in order
            for (int bank = 0; bank < 8; bank++) begin
                if (write_valid) begin
                    arrivals[bank].push_back({write_address[8 * bank +: 8], write_data[64 * bank +: 64]});
                    shadow[bank][write_address[8 * bank +: 8]] <= write_data[64 * bank +: 64];
                    known[bank][write_address[8 * bank +: 8]] <= 1'b1;
                end
                if (bank_write[bank] && !load_grant) begin
                    if (arrivals[bank].size() == 0) begin
                        ldpc_core_tb_errors::report($sformatf("bank %0d writes with no write pending", bank));
                    end else if (arrivals[bank][0] !== {bank_word[8 * bank +: 8], bank_write_data[64 * bank +: 64]}) begin
                        ldpc_core_tb_errors::report($sformatf("bank %0d writes %h, oldest pending %h", bank, {bank_word[8 * bank +: 8], bank_write_data[64 * bank +: 64]}, arrivals[bank][0]));
                        void'(arrivals[bank].pop_front());
                    end else begin
                        void'(arrivals[bank].pop_front());
                    end
                end
                if (load_grant) begin
                    shadow[bank][load_word] <= load_data[64 * bank +: 64];
                    known[bank][load_word] <= 1'b1;
                end
            end
        end
    end

endmodule

// Internal checks of the sequencer
module layer_sequencer_checks (
    input logic       clk,
    input logic       reset,
    input logic       issue,
    input logic       write_next,
    input logic [4:0] tag_count,
    input logic       boundary,
    input logic [1:0] layer,
    input logic       early_stop
);

    bit armed = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b1;
        end else if (armed) begin
            if (tag_count > 5'd15) begin
                ldpc_core_tb_errors::report($sformatf("%0d reads in flight", tag_count));
            end
            if (tag_count == 5'd0 && write_next) begin
                ldpc_core_tb_errors::report("lane output with no write tag");
            end
        end
    end

endmodule

bind spill_buffer spill_buffer_checks u_checks (
    .clk             (clk),
    .reset           (reset),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .first_full      (first_full),
    .second_full     (second_full),
    .unload_grant    (unload_grant),
    .load_grant      (load_grant),
    .load_word       (load_word),
    .load_data       (load_data),
    .bank_write      (bank_write),
    .bank_word       (bank_word),
    .bank_write_data (bank_write_data),
    .read_data       (read_data),
    .spill_block     (spill_block)
);

bind layer_sequencer layer_sequencer_checks u_checks (
    .clk           (clk),
    .reset         (reset),
    .issue         (issue),
    .write_next    (write_next),
    .tag_count     (tag_count),
    .boundary      (boundary),
    .layer         (layer),
    .early_stop    (early_stop)
);
