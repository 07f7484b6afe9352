// Early stop pause testbench
`timescale 1ns / 1ps

module early_stop_tb;

    localparam [9:0] ENABLE = 10'h000;
    localparam [9:0] MODE = 10'h001;
    localparam [9:0] STATUS = 10'h002;
    localparam [9:0] CLEAR = 10'h003;
    localparam [9:0] ITER_CYCLES = 10'h004;
    localparam [9:0] DECODED = 10'h005;
    localparam [9:0] TABLE = 10'h010;

    localparam int LIMIT = 640;
    localparam int MESSAGES = 512;
    localparam int WORDS = 16;
    localparam int TIMEOUT = 20000;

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
        .NM (5)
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

    string cases = "tests/cases";
    int    cycle = 0;
    int    errors = 0;
    int    codewords_run = 0;
    int    codewords_failed = 0;
    int    longest = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic void error(input string what);
        errors++;
        $display("FAIL %s", what);
    endfunction

    // Read one hex value a line, skipping comments
    function automatic int read_hex(input string path, ref logic [63:0] values[$]);
        int          handle;
        string       line;
        logic [63:0] value;
        values.delete();
        handle = $fopen(path, "r");
        if (handle == 0) return -1;
        while ($fgets(line, handle) > 0) begin
            if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
            if ($sscanf(line, "%h", value) == 1) values.push_back(value);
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
        if (cfg_ack !== 1'b1) error($sformatf("no acknowledge for address %03h", address));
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

    // Channel sender on the registered ready
    logic [63:0] send_queue[$];

    always @(posedge clk) begin
        if (!rst_n) begin
            ch_valid <= 1'b0;
        end else if (ch_ready && send_queue.size() > 0) begin
            ch_valid <= 1'b1;
            ch_data <= send_queue.pop_front();
        end else begin
            ch_valid <= 1'b0;
        end
    end

    // Decoded word receiver with room for every word
    logic [65:0] received[$];

    always @(posedge clk) begin
        hd_ready <= rst_n;
        if (rst_n && hd_valid === 1'b1) received.push_back({hd_fail, hd_last, hd_data});
    end

    task automatic wait_idle(input string what);
        logic [31:0] status;
        int tries;
        tries = 0;
        do begin
            cfg_read(STATUS, status);
            tries++;
        end while (status[0] !== 1'b1 && tries < 2000);
        if (status[0] !== 1'b1) error($sformatf("the core is not idle %s", what));
    endtask

    // Load the table and mode in the documented order
    task automatic configure(input string table_file, input int iterations, output int gap);
        logic [63:0] values[$];
        logic [31:0] mode;
        logic [31:0] value;
        if (read_hex({cases, "/", table_file}, values) != 17) begin
            error($sformatf("cannot read %s/%s", cases, table_file));
            return;
        end
        gap = int'(values[16]);
        mode = {20'd0, values[16][3:0], iterations[3:0], 3'd0, 1'b1};
        cfg_write(ENABLE, 32'd0);
        wait_idle({"before loading ", table_file});
        cfg_write(CLEAR, 32'h2);
        for (int entry = 0; entry < 16; entry++) cfg_write(TABLE + entry[9:0], values[entry][31:0]);
        cfg_write(MODE, mode);
        cfg_read(STATUS, value);
        if (value[1] !== 1'b0) error({"configuration refused for ", table_file});
        cfg_read(MODE, value);
        if (value !== mode) error($sformatf("MODE reads %08h, written %08h", value, mode));
        cfg_write(ENABLE, 32'd1);
        $display("%s loaded, MODE %03h (gap %0d, %0d iterations, early stop)", table_file, mode, gap, iterations);
    endtask

    // One codeword: clear ITER_CYCLES, send it, take its words, then read the longest iteration
    task automatic run_codeword(input string name, input int index, ref logic [63:0] messages[$], ref logic [63:0] expected[$], input int gap);
        logic [31:0] value;
        logic [31:0] decoded_before;
        logic [31:0] decoded_after;
        logic [15:0] count;
        logic [65:0] word;
        logic [63:0] want;
        bit          want_fail;
        int          wrong;
        int          start;
        int          cycles;
        int          errors_before;

        errors_before = errors;
        cfg_write(ITER_CYCLES, 32'd0);
        cfg_read(ITER_CYCLES, value);
        if (value !== 32'd0) error($sformatf("%s %0d: ITER_CYCLES reads %0d after the clearing write", name, index, value));
        cfg_read(DECODED, decoded_before);

        // Send the codeword and wait for its sixteen words
        received.delete();
        start = cycle;
        for (int message = 0; message < MESSAGES; message++) send_queue.push_back(messages[MESSAGES * index + message]);
        while (received.size() < WORDS && cycle - start < TIMEOUT) @(posedge clk);
        cycles = cycle - start;
        if (received.size() < WORDS) error($sformatf("%s %0d: %0d of %0d words after %0d cycles", name, index, received.size(), WORDS, cycles));

        // Compare with the model
        wrong = 0;
        want_fail = expected[17 * index + 16][0];
        for (int w = 0; w < received.size() && w < WORDS; w++) begin
            word = received[w];
            want = expected[17 * index + w];
            if (word[63:0] !== want || word[64] !== (w == WORDS - 1) || word[65] !== (w == WORDS - 1 && want_fail)) begin
                wrong++;
                if (wrong <= 4)
                    $display("  %s %0d word %0d: %016h last %b fail %b, model %016h last %b fail %b", name, index, w,
                             word[63:0], word[64], word[65], want, w == WORDS - 1, w == WORDS - 1 && want_fail);
            end
        end
        if (wrong != 0) error($sformatf("%s %0d: %0d of %0d words differ from the model", name, index, wrong, WORDS));

        wait_idle($sformatf("after %s %0d", name, index));
        if (received.size() != WORDS) error($sformatf("%s %0d: %0d words returned", name, index, received.size()));

        // Check the counts in DECODED
        cfg_read(DECODED, decoded_after);
        count = decoded_after[15:0] - decoded_before[15:0];
        if (count != 16'd1) error($sformatf("%s %0d: DECODED counts %0d codewords", name, index, count));
        count = decoded_after[31:16] - decoded_before[31:16];
        if (count != 16'(want_fail)) error($sformatf("%s %0d: DECODED counts %0d failures, model %0d", name, index, count, want_fail));

        // Read the longest iteration. A count below a full iteration means that the register did not count.
        cfg_read(ITER_CYCLES, value);
        if (int'(value[15:0]) > longest) longest = int'(value[15:0]);
        $display("%s %0d: ITER_CYCLES %0d, fail flag %0d (model %0d), %0d cycles", name, index, value[15:0],
                 received.size() == WORDS ? received[WORDS - 1][65] : 1'bx, want_fail, cycles);
        if (int'(value[15:0]) > LIMIT) error($sformatf("%s %0d: ITER_CYCLES %0d above %0d", name, index, value[15:0], LIMIT));
        if (int'(value[15:0]) < 64 * (4 + gap)) error($sformatf("%s %0d: ITER_CYCLES %0d below a full iteration", name, index, value[15:0]));

        codewords_run++;
        if (errors != errors_before) codewords_failed++;
    endtask

    // Every codeword of a set, one at a time
    task automatic run_set(input string name, input string table_file, input int iterations);
        logic [63:0] messages[$];
        logic [63:0] expected[$];
        int          codewords;
        int          gap;

        if (read_hex({cases, "/", name, "_ch.hex"}, messages) < MESSAGES || read_hex({cases, "/", name, "_out.hex"}, expected) < 17) begin
            error($sformatf("cannot read the vectors of %s in %s", name, cases));
            return;
        end
        codewords = messages.size() / MESSAGES;
        if (messages.size() != MESSAGES * codewords || expected.size() != 17 * codewords) begin
            error($sformatf("%s: %0d messages and %0d output lines do not agree", name, messages.size(), expected.size()));
            return;
        end

        $display("");
        $display("%s: %0d codewords", name, codewords);
        configure(table_file, iterations, gap);
        for (int index = 0; index < codewords; index++) run_codeword(name, index, messages, expected, gap);
    endtask

    initial begin
        void'($value$plusargs("cases=%s", cases));
        $display("early stop testbench, vectors from %s, limit %0d cycles an iteration", cases, LIMIT);
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        run_set("pause_es", "table_default.hex", 4);
        run_set("pause_long_es", "table_default.hex", 8);
        run_set("pause_stress_es", "table_stress.hex", 4);

        $display("");
        $display("%0d codewords, %0d failed, longest iteration %0d cycles", codewords_run, codewords_failed, longest);
        if (codewords_run == 0) error("no codeword ran");
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL early_stop_tb: %0d errors", errors);
            $fatal(1, "early_stop_tb failed");
        end
    end

    // Stop a run that hangs
    initial begin
        #2ms;
        $display("FAIL early_stop_tb: watchdog");
        $fatal(1, "early_stop_tb watchdog");
    end

endmodule
