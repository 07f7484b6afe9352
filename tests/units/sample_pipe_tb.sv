// Sample pipe testbench

`timescale 1ns / 1ps

module sample_pipe_tb;

    // Sample clock and reset
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.678 clk = ~clk;

    logic [255:0] data_in = '0;
    logic [255:0] data_out;

    sample_pipe u_sample_pipe (
        .clk      (clk),
        .reset    (reset),
        .data_in  (data_in),
        .data_out (data_out)
    );

    int passed = 0;
    int failed = 0;
    int errors = 0;
    logic [255:0] history [$];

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

    // New data after every edge
    task automatic drive_random();
        @(negedge clk);
        data_in = {8{$urandom}};
    endtask

    // Both stages hold 0 in reset
    task automatic test_reset();
        reset = 1'b1;
        repeat (6) begin
            drive_random();
            if (data_out !== 256'd0) begin
                $display("  output %h during reset", data_out);
                errors++;
            end
        end
        finish_test("reset");
    endtask

    // The output is the input two edges later
    task automatic test_delay();
        history.delete();
        @(negedge clk);
        reset = 1'b0;
        for (int cycle = 0; cycle < 500; cycle++) begin
            drive_random();
            history.push_back(data_in);
            @(posedge clk);
            #0.1;
            if (history.size() > 2) begin
                void'(history.pop_front());
            end
            if (history.size() == 2 && cycle > 1 && data_out !== history[0]) begin
                $display("  cycle %0d: got %h, expected %h", cycle, data_out, history[0]);
                errors++;
            end
        end
        finish_test("delay");
    endtask

    // A reset in mid-stream clears both stages
    task automatic test_reset_again();
        @(negedge clk);
        reset = 1'b1;
        @(posedge clk);
        #0.1;
        if (data_out !== 256'd0) begin
            $display("  output %h after one reset edge", data_out);
            errors++;
        end
        @(negedge clk);
        reset = 1'b0;
        data_in = {8{32'hDEADBEEF}};
        @(posedge clk);
        #0.1;
        if (data_out !== 256'd0) begin
            $display("  output %h one edge after reset", data_out);
            errors++;
        end
        @(posedge clk);
        #0.1;
        if (data_out !== {8{32'hDEADBEEF}}) begin
            $display("  output %h two edges after reset", data_out);
            errors++;
        end
        finish_test("reset_again");
    endtask

    initial begin
        test_reset();
        test_delay();
        test_reset_again();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "sample_pipe_tb failed");
        end
        $finish;
    end

endmodule
