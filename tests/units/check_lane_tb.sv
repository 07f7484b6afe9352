// Check-lane unit testbench

/* verilator lint_off UNUSEDSIGNAL */
module check_lane_tb;

    parameter NM = 5;

    localparam CASE_LINES = 22;
    localparam MAX_CASES  = 2048;
    localparam LATENCY    = 16;
    localparam WINDOW     = 64;
    localparam MAX_RUNS   = 3 * MAX_CASES;
    localparam RESET_RUNS = 40;

    reg         clk;
    reg         reset;
    reg         scan_en;
    reg         in_valid;
    reg  [1:0]  in_slot;
    reg         in_first;
    reg  [3:0]  in_coefficient;
    reg  [63:0] in_posterior;
    reg  [63:0] in_check;
    wire        out_valid;
    wire [1:0]  out_slot;
    wire [63:0] out_posterior;
    wire [63:0] out_check;
    wire        out_changed;
    wire        out_syndrome_ok;

    check_lane #(
        .NM (NM)
    ) dut (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_slot         (in_slot),
        .in_first        (in_first),
        .in_coefficient  (in_coefficient),
        .in_posterior    (in_posterior),
        .in_check        (in_check),
        .out_valid       (out_valid),
        .out_slot        (out_slot),
        .out_posterior   (out_posterior),
        .out_check       (out_check),
        .out_changed     (out_changed),
        .out_syndrome_ok (out_syndrome_ok)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #5 clk = ~clk;
        end
    end

    // Cases: 22 words each, as scripts/gen_cases.py writes them
    reg [63:0] words [0:MAX_CASES*CASE_LINES-1];
    string     path;
    integer    cases;
    integer    seed;
    reg [31:0] state;

    // Expected outputs by cycle
    reg        expect_valid [0:WINDOW-1];
    integer    expect_run   [0:WINDOW-1];
    integer    expect_slot  [0:WINDOW-1];

    // A run is one check driven through the lane
    integer    run_case  [0:MAX_RUNS-1];
    reg        run_error [0:MAX_RUNS-1];

    integer    cycle;
    integer    passed;
    integer    failed;
    integer    messages;
    integer    runs;
    integer    pass;
    integer    index;
    integer    slot;
    integer    wait_cycles;
    integer    last_three;
    integer    previous;
    integer    reset_left;
    reg        reset_done;
    reg        running;
    integer    n;

    // draw from the bench's own generator, so that every simulator drives the same cycles
    function automatic integer draw(input integer range);
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            draw = state % range;
        end
    endfunction

    // Pass 0 keeps the minimum spacing, later passes add random gaps.
    function automatic integer gap(input integer pass_number);
        integer roll;
        begin
            gap = 0;
            if (pass_number > 0) begin
                roll = draw(100);
                if (roll >= 85) begin
                    gap = 4 + draw(12);
                end else if (roll >= 55) begin
                    gap = 1 + draw(3);
                end
            end
        end
    endfunction

    function automatic [63:0] word(input integer case_number, input integer line);
        word = words[CASE_LINES*case_number + line];
    endfunction

    task automatic report(input integer run, input string what, input [63:0] seen, input [63:0] wanted);
        begin
            run_error[run] = 1'b1;
            if (messages < 20) begin
                $display("cycle %0d: case %0d %s is %016x, expected %016x",
                         cycle, run_case[run], what, seen, wanted);
            end
            messages = messages + 1;
        end
    endtask

    task automatic finish_run(input integer run);
        begin
            if (run_error[run]) begin
                failed = failed + 1;
            end else begin
                passed = passed + 1;
            end
            if ((passed + failed) % 100 == 0) begin
                $display("%0d checks done, %0d failed", passed + failed, failed);
            end
        end
    endtask

    // check the outputs of this cycle
    task automatic check_outputs;
        integer    position;
        integer    run;
        integer    edge_number;
        reg [63:0] flags;
        reg [63:0] posterior;
        reg [63:0] check;
        begin
            position = cycle % WINDOW;
            if (expect_valid[position]) begin
                run = expect_run[position];
                edge_number = expect_slot[position];
                posterior = word(run_case[run], 13 + edge_number);
                check = word(run_case[run], 17 + edge_number);
                flags = word(run_case[run], 21);
                expect_valid[position] = 1'b0;
                if (out_valid !== 1'b1) begin
                    report(run, $sformatf("slot %0d valid", edge_number), 64'(out_valid), 64'd1);
                end else begin
                    if (out_slot !== edge_number[1:0]) begin
                        report(run, "slot", 64'(out_slot), 64'(edge_number));
                    end
                    if (out_posterior !== posterior) begin
                        report(run, $sformatf("posterior %0d", edge_number), out_posterior, posterior);
                    end
                    if (out_check !== check) begin
                        report(run, $sformatf("check message %0d", edge_number), out_check, check);
                    end
                    if (out_changed !== flags[edge_number]) begin
                        report(run, $sformatf("changed %0d", edge_number), 64'(out_changed), 64'(flags[edge_number]));
                    end
                    if (edge_number == 3 && out_syndrome_ok !== flags[4]) begin
                        report(run, "syndrome_ok", 64'(out_syndrome_ok), 64'(flags[4]));
                    end
                end
                if (edge_number == 3) begin
                    finish_run(run);
                end
            end else if (out_valid !== 1'b0) begin
                if (messages < 20) begin
                    $display("cycle %0d: output valid with no check due", cycle);
                end
                messages = messages + 1;
                failed = failed + 1;
            end
        end
    endtask

    // drop the outputs that a reset cancels; a run that already failed still counts
    task automatic cancel_pending;
        integer position;
        begin
            for (position = 0; position < WINDOW; position = position + 1) begin
                if (expect_valid[position]) begin
                    expect_valid[position] = 1'b0;
                    if (expect_slot[position] == 3 && run_error[expect_run[position]]) begin
                        failed = failed + 1;
                    end
                end
            end
        end
    endtask

    task automatic drive(input integer case_number, input integer slot_number);
        integer e;
        integer position;
        begin
            in_valid = 1'b1;
            in_slot = slot_number[1:0];
            in_first = words[CASE_LINES*case_number][0];
            in_coefficient = words[CASE_LINES*case_number + 1 + slot_number][3:0];
            in_posterior = word(case_number, 5 + slot_number);
            in_check = word(case_number, 9 + slot_number);

            // expect slot e in cycle T + 16 + e
            if (slot_number == 3) begin
                run_case[runs] = case_number;
                run_error[runs] = 1'b0;
                for (e = 0; e < 4; e = e + 1) begin
                    position = (cycle + LATENCY + e) % WINDOW;
                    if (expect_valid[position]) begin
                        $fatal(1, "bench schedule overlaps at cycle %0d", cycle);
                    end
                    expect_valid[position] = 1'b1;
                    expect_run[position] = runs;
                    expect_slot[position] = e;
                end
                runs = runs + 1;
            end
        end
    endtask

    task automatic idle;
        begin
            in_valid = 1'b0;
            in_slot = 2'd0;
            in_first = 1'b0;
            in_coefficient = 4'd0;
            in_posterior = 64'd0;
            in_check = 64'd0;
        end
    endtask

    // Pass 0 drives every case at the minimum spacing, pass 1 with random gaps, and pass 2
    // the first cases again with random gaps and a reset in the middle of a check.
    task automatic step;
        begin
            if (reset_left > 0) begin
                reset_left = reset_left - 1;
                reset = 1'b1;
                idle();
            end else if (pass == 2 && index == RESET_RUNS / 2 && slot == 2 && !reset_done) begin
                reset_done = 1'b1;
                reset_left = 2 + draw(5);
                reset = 1'b1;
                idle();
                cancel_pending();
                index = index + 1;
                slot = 0;
                last_three = -100;
                previous = -100;
                wait_cycles = 0;
                $display("reset in cycle %0d for %0d cycles", cycle, reset_left + 1);
            end else begin
                reset = 1'b0;
                if (!running) begin
                    idle();
                end else if (wait_cycles > 0) begin
                    wait_cycles = wait_cycles - 1;
                    idle();
                end else if (cycle > previous
                             && (slot != 0 || cycle >= last_three + 4)
                             && (slot != 3 || cycle >= last_three + 7)) begin
                    drive(index, slot);
                    previous = cycle;
                    if (slot == 3) begin
                        last_three = cycle;
                        slot = 0;
                        index = index + 1;
                    end else begin
                        slot = slot + 1;
                    end
                    wait_cycles = gap(pass);
                    if (index == cases || (pass == 2 && index == RESET_RUNS)) begin
                        $display("pass %0d driven, %0d checks done, %0d failed", pass, passed + failed, failed);
                        index = 0;
                        pass = pass + 1;
                        running = pass < 3;
                    end
                end else begin
                    idle();
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/lane_vectors.hex";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        state = 32'h9e3779b9 ^ seed;

        // load the cases; an all-ones word marks the end
        for (n = 0; n < MAX_CASES * CASE_LINES; n = n + 1) begin
            words[n] = {64{1'b1}};
        end
        $readmemh(path, words);
        cases = 0;
        while (cases < MAX_CASES && words[CASE_LINES*cases] !== {64{1'b1}}) begin
            cases = cases + 1;
        end
        if (cases == 0) begin
            $fatal(1, "no cases in %s", path);
        end
        $display("read %0d cases from %s, NM = %0d", cases, path, NM);

        for (n = 0; n < WINDOW; n = n + 1) begin
            expect_valid[n] = 1'b0;
        end
        reset = 1'b1;
        scan_en = 1'b0;
        idle();
        cycle = 0;
        passed = 0;
        failed = 0;
        messages = 0;
        runs = 0;
        pass = 0;
        index = 0;
        slot = 0;
        wait_cycles = 0;
        last_three = -100;
        previous = -100;
        reset_left = 4;
        reset_done = 1'b0;
        running = 1'b1;

        // Work at the falling edge: the outputs of the cycle are settled, and the inputs set
        // now are taken at the end of the same cycle, as from registers upstream.
        forever begin
            @(negedge clk);
            cycle = cycle + 1;
            check_outputs();
            step();

            if (!running && cycle > previous + LATENCY + 8) begin
                $display("%0d passed, %0d failed", passed, failed);
                if (failed > 0) begin
                    $fatal(1, "check_lane failed %0d checks", failed);
                end
                $finish;
            end
            if (cycle > 100 * (cases + 10) * 3) begin
                $fatal(1, "bench ran out of cycles");
            end
        end
    end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
