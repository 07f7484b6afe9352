// Dispatcher and output buffer testbench

`timescale 1ns / 1ps

// Decoded words of the core model
package link_words;

    function automatic logic [63:0] word_data(int id, int w);
        return {16'(id), 8'(w), 8'(id * 7 + w * 13), 32'(id * 32'h9E3779B1 + w * 32'h85EBCA77)};
    endfunction

    function automatic logic word_fail(int id);
        return id % 3 == 1;
    endfunction

endpackage

// Core link model: the ch receiver rule of the loader, a decode delay, and an
// hd sender with extra stages on its ready path
module core_link_model #(
    parameter int EXTRA = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        enable,
    input  logic        hold,
    input  logic        ch_valid,
    output logic        ch_ready,
    input  logic [63:0] ch_data,
    output logic        hd_valid,
    input  logic        hd_ready,
    output logic [63:0] hd_data,
    output logic        hd_last,
    output logic        hd_fail
);

    import link_words::*;

    int             errors = 0;
    int             count = 0;
    int             current = 0;
    int             ready_percent = 100;
    int             decode_min = 600;
    int             decode_max = 3000;
    int             word = 0;
    int             done_ids [$];
    int             decode_left [$];
    logic           message_valid = 1'b0;
    logic [63:0]    message;
    logic           permit_1 = 1'b0;
    logic           permit_2 = 1'b0;
    logic [EXTRA:0] ready_path = '0;
    logic [9:0]     seen;
    logic [2:0]     in_flight;
    logic           boundary;
    int             held;
    logic           ready_copy;
    logic           sending;

    // Pin registers
    always @(posedge clk) begin
        if (reset) begin
            message_valid <= 1'b0;
        end else begin
            message_valid <= ch_valid;
        end
        message <= ch_data;
    end

    // Messages only come on permitted cycles
    always @(posedge clk) begin
        if (!reset && ch_valid && !permit_2) begin
            $display("  %m: message without a permit");
            errors++;
        end
    end

    assign ready_copy = ready_path[EXTRA];

    // Receive, decode and send sixteen words, all from the values before the edge
    always @(posedge clk) begin
        if (reset) begin
            ch_ready <= 1'b0;
            permit_1 <= 1'b0;
            permit_2 <= 1'b0;
            count <= 0;
            ready_path <= '0;
            hd_valid <= 1'b0;
            hd_last <= 1'b0;
            hd_fail <= 1'b0;
            word <= 0;
            done_ids.delete();
            decode_left.delete();
        end else begin
            // Ready as the loader drives it
            held = (count != 0 ? 1 : 0) + done_ids.size() + (message_valid && count == 0 ? 1 : 0);
            seen = 10'(count) + {9'd0, message_valid};
            in_flight = {2'd0, ch_ready} + {2'd0, permit_1} + {2'd0, permit_2};
            boundary = (seen == 10'd0) || (seen + 10'(in_flight) >= 10'd512);
            sending = done_ids.size() != 0 && decode_left[0] == 0 && !hold && ready_copy;
            ch_ready <= ($urandom_range(99) < ready_percent) && (!boundary || (enable && held < 2));
            permit_1 <= ch_ready;
            permit_2 <= permit_1;
            ready_path <= {ready_path[EXTRA:0], hd_ready};
            hd_valid <= sending;
            hd_last <= sending && word == 15;
            hd_fail <= sending && word == 15 && word_fail(done_ids[0]);
            if (sending) begin
                hd_data <= word_data(done_ids[0], word);
                if (word == 15) begin
                    word <= 0;
                    void'(done_ids.pop_front());
                    void'(decode_left.pop_front());
                end else begin
                    word <= word + 1;
                end
            end else begin
                hd_data <= {$urandom, $urandom};
            end
            if (done_ids.size() != 0 && decode_left[0] != 0) begin
                decode_left[0] = decode_left[0] - 1;
            end
            if (message_valid) begin
                if (count == 0) begin
                    current <= int'(message[63:48]);
                    if (done_ids.size() >= 2) begin
                        $display("  %m: third codeword");
                        errors++;
                    end
                end else if (int'(message[63:48]) != current) begin
                    $display("  %m: codeword %0d interleaved with %0d", message[63:48], current);
                    errors++;
                end
                if (int'(message[47:39]) != count) begin
                    $display("  %m: message %0d where %0d was due", message[47:39], count);
                    errors++;
                end
                if (count == 511) begin
                    done_ids.push_back(current);
                    decode_left.push_back($urandom_range(decode_max, decode_min));
                    count <= 0;
                end else begin
                    count <= count + 1;
                end
            end
        end
    end

endmodule

module dispatch_output_tb;

    // Clock and reset
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    // Units
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [63:0]  in_data = '0;
    logic [3:0]   ch_ready;
    logic [3:0]   ch_valid;
    logic [63:0]  ch_data;
    logic [15:0]  slot_head;
    logic [3:0]   slot_pop;
    logic         slot_done;
    logic [4:0]   slots_used;
    logic [3:0]   hd_valid;
    logic [3:0]   hd_ready;
    logic [255:0] hd_data;
    logic [3:0]   hd_last;
    logic [3:0]   hd_fail;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [63:0]  out_data;
    logic         out_last;
    logic         out_fail;
    logic [3:0]   enable = 4'hF;
    logic         hold = 1'b0;

    dispatcher u_dispatcher (
        .clk        (clk),
        .reset      (reset),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .ch_ready   (ch_ready),
        .ch_valid   (ch_valid),
        .ch_data    (ch_data),
        .slot_head  (slot_head),
        .slot_pop   (slot_pop),
        .slot_done  (slot_done),
        .slots_used (slots_used)
    );

    output_buffer u_output_buffer (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .hd_valid  (hd_valid),
        .hd_ready  (hd_ready),
        .hd_data   (hd_data),
        .hd_last   (hd_last),
        .hd_fail   (hd_fail),
        .slot_head (slot_head),
        .slot_pop  (slot_pop),
        .slot_done (slot_done),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_fail  (out_fail)
    );

    core_link_model #(.EXTRA(0)) u_core0 (clk, reset, enable[0], hold, ch_valid[0], ch_ready[0], ch_data, hd_valid[0], hd_ready[0], hd_data[63:0], hd_last[0], hd_fail[0]);
    core_link_model #(.EXTRA(1)) u_core1 (clk, reset, enable[1], hold, ch_valid[1], ch_ready[1], ch_data, hd_valid[1], hd_ready[1], hd_data[127:64], hd_last[1], hd_fail[1]);
    core_link_model #(.EXTRA(3)) u_core2 (clk, reset, enable[2], hold, ch_valid[2], ch_ready[2], ch_data, hd_valid[2], hd_ready[2], hd_data[191:128], hd_last[2], hd_fail[2]);
    core_link_model #(.EXTRA(5)) u_core3 (clk, reset, enable[3], hold, ch_valid[3], ch_ready[3], ch_data, hd_valid[3], hd_ready[3], hd_data[255:192], hd_last[3], hd_fail[3]);

    // Test state
    int passed = 0;
    int failed = 0;
    int errors = 0;
    int ready_percent = 100;
    int valid_percent = 100;
    int expected_ids [$];
    int out_word = 0;
    int out_codewords = 0;
    int starts [0:3];
    logic [3:0] ready_1 = '0;
    logic [3:0] ready_2 = '0;
    logic        held_valid = 1'b0;
    logic [63:0] held_data;
    logic        held_last;
    logic        held_fail;

    function automatic int model_errors();
        return u_core0.errors + u_core1.errors + u_core2.errors + u_core3.errors;
    endfunction

    // The lowest-numbered core with a registered ready gets each codeword
    always @(posedge clk) begin
        ready_1 <= ch_ready;
        ready_2 <= ready_1;
    end

    always @(posedge clk) begin
        if (!reset && ch_valid != 4'd0 && ch_data[47:39] == 9'd0) begin
            for (int core = 0; core < 4; core++) begin
                if (ch_valid[core]) begin
                    starts[core]++;
                    for (int lower = 0; lower < core; lower++) begin
                        if (ready_2[lower]) begin
                            $display("  codeword %0d went to core %0d while core %0d was ready", ch_data[63:48], core, lower);
                            errors++;
                        end
                    end
                end
            end
        end
        if (!reset && (ch_valid & (ch_valid - 4'd1)) != 4'd0) begin
            $display("  two cores addressed at once");
            errors++;
        end
    end

    // Output sink
    always @(negedge clk) begin
        out_ready <= ($urandom_range(99) < ready_percent);
    end

    always @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else begin
            // Valid and data hold until taken
            if (held_valid && (!out_valid || out_data !== held_data || out_last !== held_last || out_fail !== held_fail)) begin
                $display("  output changed before it was taken");
                errors++;
            end
            held_valid <= out_valid && !out_ready;
            held_data <= out_data;
            held_last <= out_last;
            held_fail <= out_fail;
        end
    end

    always @(posedge clk) begin
        if (!reset && out_valid && out_ready) begin
            if (expected_ids.size() == 0) begin
                $display("  unexpected word %h", out_data);
                errors++;
            end else begin
                if (out_data !== link_words::word_data(expected_ids[0], out_word)) begin
                    if (errors < 10) begin
                        $display("  codeword %0d word %0d: got %h, expected %h", expected_ids[0], out_word, out_data, link_words::word_data(expected_ids[0], out_word));
                    end
                    errors++;
                end
                if (out_last !== (out_word == 15) || out_fail !== (out_word == 15 && link_words::word_fail(expected_ids[0]))) begin
                    $display("  codeword %0d word %0d: last %b, fail %b", expected_ids[0], out_word, out_last, out_fail);
                    errors++;
                end
                if (out_word == 15) begin
                    out_word = 0;
                    out_codewords++;
                    void'(expected_ids.pop_front());
                end else begin
                    out_word++;
                end
            end
        end
    end

    // Producer of 512 messages per codeword
    task automatic send_codeword(int id);
        expected_ids.push_back(id);
        for (int index = 0; index < 512; index++) begin
            while ($urandom_range(99) >= valid_percent) begin
                @(negedge clk);
            end
            in_valid = 1'b1;
            in_data = {16'(id), 9'(index), 39'({$urandom, $urandom})};
            @(posedge clk);
            while (!in_ready) begin
                @(posedge clk);
            end
            @(negedge clk);
            in_valid = 1'b0;
            in_data = {$urandom, $urandom};
        end
    endtask

    task automatic apply_reset();
        @(negedge clk);
        reset = 1'b1;
        in_valid = 1'b0;
        repeat (8) begin
            @(negedge clk);
        end
        reset = 1'b0;
        expected_ids.delete();
        out_word = 0;
        out_codewords = 0;
        for (int core = 0; core < 4; core++) begin
            starts[core] = 0;
        end
    endtask

    task automatic drain(int limit);
        int cycles;
        cycles = 0;
        while (expected_ids.size() != 0 && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        if (expected_ids.size() != 0) begin
            $display("  %0d codewords missing after %0d cycles", expected_ids.size(), limit);
            errors++;
        end
        repeat (100) begin
            @(posedge clk);
        end
        if (slots_used != 5'd0) begin
            $display("  %0d reorder slots still in use", slots_used);
            errors++;
        end
    endtask

    task automatic finish_test(string name);
        errors += model_errors();
        u_core0.errors = 0;
        u_core1.errors = 0;
        u_core2.errors = 0;
        u_core3.errors = 0;
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    // Four cores, random flow on every link
    task automatic test_all_cores();
        ready_percent = 70;
        valid_percent = 90;
        enable = 4'hF;
        apply_reset();
        for (int id = 0; id < 40; id++) begin
            send_codeword(id);
        end
        drain(100000);
        $display("  codewords per core: %0d %0d %0d %0d", starts[0], starts[1], starts[2], starts[3]);
        finish_test("all_cores");
    endtask

    // Only enabled cores take codewords
    task automatic test_selection();
        ready_percent = 100;
        valid_percent = 100;
        enable = 4'b1010;
        apply_reset();
        for (int id = 100; id < 112; id++) begin
            send_codeword(id);
        end
        drain(100000);
        if (starts[0] != 0 || starts[2] != 0 || starts[1] == 0 || starts[3] == 0) begin
            $display("  codewords per core: %0d %0d %0d %0d", starts[0], starts[1], starts[2], starts[3]);
            errors++;
        end
        enable = 4'hF;
        finish_test("selection");
    endtask

    // Held output fills the sixteen reorder slots, then dispatch stops
    task automatic test_output_held();
        ready_percent = 0;
        valid_percent = 100;
        enable = 4'hF;
        apply_reset();
        fork
            begin
                for (int id = 200; id < 222; id++) begin
                    send_codeword(id);
                end
            end
            begin
                repeat (30000) begin
                    @(posedge clk);
                end
            end
        join_any
        if (slots_used != 5'd16 || expected_ids.size() != 17 || in_ready !== 1'b0) begin
            $display("  slots %0d, codewords offered %0d, in_ready %b with the output held", slots_used, expected_ids.size(), in_ready);
            errors++;
        end
        ready_percent = 80;
        wait fork;
        drain(100000);
        finish_test("output_held");
    endtask

    // Four cores unload at once
    task automatic test_unload_together();
        ready_percent = 100;
        valid_percent = 100;
        enable = 4'hF;
        hold = 1'b1;
        apply_reset();
        for (int id = 300; id < 308; id++) begin
            send_codeword(id);
        end
        repeat (2000) begin
            @(posedge clk);
        end
        hold = 1'b0;
        drain(20000);
        finish_test("unload_together");
    endtask

    // Watchdog
    initial begin
        #20ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "testbench timed out");
    end

    initial begin
        test_all_cores();
        test_selection();
        test_output_held();
        test_unload_together();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "dispatch_output_tb failed");
        end
        $finish;
    end

endmodule
