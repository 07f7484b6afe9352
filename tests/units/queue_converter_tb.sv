// LLR queue and symbol converter testbench

`timescale 1ns / 1ps

module queue_converter_tb;

    localparam int BEATS = 64;
    localparam int MESSAGES = 512;
    localparam int MAX_CODEWORDS = 64;

    // Clock and reset
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    // Unit signals
    logic         llr_valid = 1'b0;
    logic         llr_ready;
    logic         llr_first = 1'b0;
    logic [159:0] llr_data = '0;
    logic         available;
    logic [7:0]   read_base;
    logic         read_request;
    logic [7:0]   read_address;
    logic         read_grant;
    logic [479:0] row_data;
    logic         slot_release;
    logic [3:0]   queued;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [63:0]  out_data;

    llr_queue u_queue (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .llr_valid    (llr_valid),
        .llr_ready    (llr_ready),
        .llr_first    (llr_first),
        .llr_data     (llr_data),
        .available    (available),
        .read_base    (read_base),
        .read_request (read_request),
        .read_address (read_address),
        .read_grant   (read_grant),
        .row_data     (row_data),
        .slot_release (slot_release),
        .queued       (queued)
    );

    symbol_converter u_converter (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .available    (available),
        .read_base    (read_base),
        .read_request (read_request),
        .read_address (read_address),
        .read_grant   (read_grant),
        .row_data     (row_data),
        .slot_release (slot_release),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data)
    );

    // Model vectors
    logic [159:0] llr_vectors [0:BEATS * MAX_CODEWORDS - 1];
    logic [63:0]  ch_vectors [0:MESSAGES * MAX_CODEWORDS - 1];
    int           codewords;

    // Test state
    int       passed = 0;
    int       failed = 0;
    int       errors = 0;
    int       ready_percent = 100;
    int       valid_percent = 100;
    logic [63:0] expected [$];
    int       received = 0;
    int       accepted = 0;
    realtime  last_edge = 0.0;

    // Count the data lines of a hex file
    function automatic int count_lines(string path);
        int    file;
        int    lines;
        string line;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        lines = 0;
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() > 1 && line.substr(0, 1) != "//") begin
                lines++;
            end
        end
        $fclose(file);
        return lines;
    endfunction

    // Load the vectors
    task automatic load_vectors();
        string llr_path;
        string ch_path;
        int    llr_lines;
        int    ch_lines;
        if (!$value$plusargs("llr=%s", llr_path)) begin
            llr_path = "tests/cases/default_es_llr.hex";
        end
        if (!$value$plusargs("ch=%s", ch_path)) begin
            ch_path = "tests/cases/default_es_ch.hex";
        end
        llr_lines = count_lines(llr_path);
        ch_lines = count_lines(ch_path);
        codewords = llr_lines / BEATS;
        if (codewords == 0 || codewords > MAX_CODEWORDS || llr_lines != BEATS * codewords || ch_lines != MESSAGES * codewords) begin
            $fatal(1, "vector files disagree: %0d beat lines, %0d message lines", llr_lines, ch_lines);
        end
        $readmemh(llr_path, llr_vectors, 0, llr_lines - 1);
        $readmemh(ch_path, ch_vectors, 0, ch_lines - 1);
        $display("loaded %0d codewords from %s and %s", codewords, llr_path, ch_path);
    endtask

    // Record the time of every rising edge
    always @(posedge clk) begin
        last_edge = $realtime;
    end

    // Check that llr_ready only moves with the clock
    always @(llr_ready) begin
        if ($realtime != last_edge && $realtime > 0.0) begin
            $display("  llr_ready changed between edges at %0t", $realtime);
            errors++;
        end
    end

    // Count accepted beats
    always @(posedge clk) begin
        if (llr_valid && llr_ready && !reset) begin
            accepted++;
        end
    end

    // Sink with random ready
    always @(negedge clk) begin
        out_ready <= ($urandom_range(99) < ready_percent);
    end

    always @(posedge clk) begin
        if (out_valid && out_ready && !reset) begin
            if (expected.size() == 0) begin
                if (errors < 10) begin
                    $display("  unexpected message %h", out_data);
                end
                errors++;
            end else begin
                if (out_data !== expected[0]) begin
                    if (errors < 10) begin
                        $display("  message %0d: got %h, expected %h", received, out_data, expected[0]);
                    end
                    errors++;
                end
                void'(expected.pop_front());
            end
            received++;
        end
    end

    // Reset the units
    task automatic apply_reset();
        @(negedge clk);
        reset = 1'b1;
        llr_valid = 1'b0;
        llr_first = 1'b0;
        repeat (8) begin
            @(negedge clk);
            if (llr_ready !== 1'b0) begin
                $display("  llr_ready is %b during reset", llr_ready);
                errors++;
            end
        end
        reset = 1'b0;
        expected.delete();
        received = 0;
        accepted = 0;
    endtask

    // Send one beat, held until accepted
    task automatic send_beat(logic [159:0] data, logic first);
        while ($urandom_range(99) >= valid_percent) begin
            @(negedge clk);
        end
        llr_valid = 1'b1;
        llr_first = first;
        llr_data = data;
        @(posedge clk);
        while (!llr_ready) begin
            @(posedge clk);
        end
        @(negedge clk);
        llr_valid = 1'b0;
        llr_first = 1'b0;
        llr_data = {5{$urandom}};
    endtask

    // Send beats 0 to count - 1 of a codeword
    task automatic send_partial(int codeword, int count);
        for (int beat = 0; beat < count; beat++) begin
            send_beat(llr_vectors[BEATS * codeword + beat], beat == 0);
        end
    endtask

    // Send a whole codeword and expect its messages
    task automatic send_codeword(int codeword);
        for (int message = 0; message < MESSAGES; message++) begin
            expected.push_back(ch_vectors[MESSAGES * codeword + message]);
        end
        send_partial(codeword, BEATS);
    endtask

    // Wait until every expected message is out
    task automatic drain(int limit);
        int cycles;
        cycles = 0;
        while (expected.size() != 0 && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        if (expected.size() != 0) begin
            $display("  %0d messages missing after %0d cycles", expected.size(), limit);
            errors++;
        end
        repeat (50) begin
            @(posedge clk);
        end
    endtask

    // Close one test
    task automatic finish_test(string name);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    // Every codeword in order
    task automatic test_stream();
        ready_percent = 100;
        valid_percent = 100;
        apply_reset();
        for (int codeword = 0; codeword < codewords; codeword++) begin
            send_codeword(codeword);
        end
        drain(40000);
        finish_test("stream");
    endtask

    // Random gaps on both sides
    task automatic test_random_flow();
        ready_percent = 60;
        valid_percent = 70;
        apply_reset();
        for (int round = 0; round < 2 * codewords; round++) begin
            send_codeword($urandom_range(codewords - 1));
        end
        drain(200000);
        finish_test("random_flow");
    endtask

    // Beats before the first llr_first are dropped
    task automatic test_drop_after_reset();
        ready_percent = 80;
        valid_percent = 90;
        apply_reset();
        for (int beat = 0; beat < 70; beat++) begin
            send_beat({5{$urandom}}, 1'b0);
        end
        send_codeword(1);
        send_codeword(0);
        drain(20000);
        finish_test("drop_after_reset");
    endtask

    // Beats between codewords without llr_first are dropped too
    task automatic test_drop_between();
        ready_percent = 100;
        valid_percent = 100;
        apply_reset();
        send_codeword(2);
        for (int beat = 0; beat < 5; beat++) begin
            send_beat({5{$urandom}}, 1'b0);
        end
        send_codeword(3);
        drain(20000);
        finish_test("drop_between");
    endtask

    // A new llr_first drops the partial codeword
    task automatic test_restart();
        int lengths [6] = '{1, 2, 3, 4, 31, 63};
        ready_percent = 90;
        valid_percent = 90;
        apply_reset();
        send_codeword(0);
        foreach (lengths[i]) begin
            send_partial((i + 5) % codewords, lengths[i]);
            send_codeword(i % codewords);
        end
        drain(60000);
        finish_test("restart");
    endtask

    // Eleven codewords fill the queue
    task automatic test_full();
        int held;
        ready_percent = 0;
        valid_percent = 100;
        apply_reset();
        fork
            begin
                for (int round = 0; round < 13; round++) begin
                    send_codeword(round % codewords);
                end
            end
            begin
                repeat (20000) begin
                    @(posedge clk);
                end
            end
        join_any
        held = accepted;
        if (held != 11 * BEATS) begin
            $display("  %0d beats accepted with the output held, expected %0d", held, 11 * BEATS);
            errors++;
        end
        if (queued != 4'd11 || llr_ready !== 1'b0) begin
            $display("  queued %0d, llr_ready %b with the output held", queued, llr_ready);
            errors++;
        end
        ready_percent = 100;
        wait fork;
        drain(40000);
        finish_test("full");
    endtask

    // Watchdog
    initial begin
        #20ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "testbench timed out");
    end

    initial begin
        load_vectors();
        test_stream();
        test_random_flow();
        test_drop_after_reset();
        test_drop_between();
        test_restart();
        test_full();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "queue_converter_tb failed");
        end
        $finish;
    end

endmodule
