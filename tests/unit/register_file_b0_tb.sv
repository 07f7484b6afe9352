// Register file testbench, SPILL_STALL

`timescale 1ns / 1ps

module register_file_b0_tb;

    localparam logic [15:0] IDENTITY_ADDRESS = 16'h0000;
    localparam logic [15:0] SCRATCH = 16'h0002;
    localparam logic [15:0] SPILL_STALL = 16'h0003;
    localparam logic [31:0] IDENTITY = 32'h4C445043;
    localparam int HOLD_OFF = 47;
    localparam int RESET_CYCLES = 8;

    // A request driven in cycle n passes the two synchronizer stages and is taken in cycle n + 2. A write
    // takes effect at the end of that cycle and a read returns the register as it is in it. The acknowledge
    // follows in cycle n + 3.
    localparam int TAKE_DELAY = 2;
    localparam int WAIT_LIMIT = 16;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // Register port side
    logic        request = 1'b0;
    logic        we = 1'b0;
    logic [15:0] address = '0;
    logic [31:0] write_data = '0;
    wire         acknowledge;
    wire  [31:0] read_data;

    // Core side, idle
    logic [3:0]  spill_stall = '0;
    wire  [3:0]  cfg_req;
    wire         cfg_we;
    wire  [9:0]  cfg_addr;
    wire  [31:0] cfg_wdata;

    register_file u_file (
        .clk         (clk),
        .reset       (reset),
        .request     (request),
        .we          (we),
        .address     (address),
        .write_data  (write_data),
        .acknowledge (acknowledge),
        .read_data   (read_data),
        .queued      (4'd0),
        .slots_used  (5'd0),
        .spill_stall (spill_stall),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (4'd0),
        .cfg_rdata   (128'd0)
    );

    // Count cycles. The bench reads the count and drives every input at the falling edge.
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // Case bookkeeping
    string case_name = "";
    string failed_cases = "";
    int    case_errors = 0;
    int    cases_failed = 0;
    int    cases_run = 0;

    task automatic stop(input string what);
        $display("FAIL %s: %s (cycle %0d)", case_name, what, cycle);
        $fatal(1, "register file testbench stopped");
    endtask

    task automatic begin_case(input string name, input string what);
        case_name = name;
        case_errors = 0;
        $display("case %s: %s", name, what);
    endtask

    task automatic end_case;
        cases_run++;
        if (case_errors == 0) begin
            $display("PASS %s", case_name);
        end else begin
            cases_failed++;
            failed_cases = {failed_cases, " ", case_name};
            $display("FAIL %s", case_name);
        end
    endtask

    task automatic check(input string what, input logic [31:0] value, input logic [31:0] expected);
        if (value !== expected) begin
            case_errors++;
            $display("  %s: 0x%08h, expected 0x%08h", what, value, expected);
        end
    endtask

    // Wait for the falling edge of cycle n
    task automatic wait_cycle(input int n);
        if (n <= cycle) stop($sformatf("cycle %0d is already past", n));
        while (cycle < n) @(negedge clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Perform one four-phase access from cycle raise. The acknowledge must rise exactly one cycle after
    // the access is taken, which ties the timed cases to the handshake.
    task automatic access(input int raise, input bit write, input logic [15:0] where, input logic [31:0] data,
                          output logic [31:0] value);
        int taken;

        wait_cycle(raise);
        if (acknowledge) stop("acknowledge high before the request");
        request = 1'b1;
        we = write;
        address = where;
        write_data = data;
        taken = raise + TAKE_DELAY;

        while (acknowledge !== 1'b1) begin
            if (cycle > raise + WAIT_LIMIT) stop("no acknowledge");
            @(negedge clk);
        end
        if (cycle != taken + 1)
            stop($sformatf("acknowledge in cycle %0d, expected %0d", cycle, taken + 1));
        value = read_data;

        request = 1'b0;
        while (acknowledge !== 1'b0) begin
            if (cycle > taken + WAIT_LIMIT) stop("acknowledge stays high");
            @(negedge clk);
        end
        we = 1'b0;
        address = '0;
        write_data = '0;
        if (write && value !== 32'd0) stop($sformatf("a write returned 0x%08h", value));
    endtask

    // Raise the request so that the access is taken in cycle taken
    task automatic write_at(input int taken, input logic [15:0] where, input logic [31:0] data);
        logic [31:0] ignored;
        access(taken - TAKE_DELAY, 1'b1, where, data, ignored);
    endtask

    task automatic read_at(input int taken, input logic [15:0] where, output logic [31:0] value);
        access(taken - TAKE_DELAY, 1'b0, where, '0, value);
    endtask

    // Raise the request in the next cycle
    task automatic write_register(input logic [15:0] where, input logic [31:0] data);
        write_at(cycle + 1 + TAKE_DELAY, where, data);
    endtask

    task automatic read_register(input logic [15:0] where, output logic [31:0] value);
        read_at(cycle + 1 + TAKE_DELAY, where, value);
    endtask

    // Drive eco_out[0] of the cores given at 1 for cycle n alone
    task automatic stall_at(input int n, input logic [3:0] cores);
        wait_cycle(n);
        spill_stall = spill_stall | cores;
        @(negedge clk);
        spill_stall = spill_stall & ~cores;
    endtask

    task automatic stall(input logic [3:0] cores);
        stall_at(cycle + 1, cores);
    endtask

    task automatic expect_spill(input string what, input logic [31:0] expected);
        logic [31:0] value;
        read_register(SPILL_STALL, value);
        check(what, value, expected);
    endtask

    // Clear every bit, then set the bits given by stalls
    task automatic prepare(input logic [3:0] bits);
        write_register(SPILL_STALL, 32'h0000_000F);
        if (bits != 4'd0) stall(bits);
        expect_spill("value before the case", {28'd0, bits});
    endtask

    task automatic apply_reset(input int cycles);
        @(negedge clk);
        reset = 1'b1;
        idle(cycles);
        reset = 1'b0;
        idle(HOLD_OFF + 1);
    endtask

    // Stop a run that hangs
    initial begin
        #200000;
        stop("time limit");
    end

    logic [31:0] value;
    int          taken;

    initial begin
        $display("register file: reset for %0d cycles, then %0d cycles of hold-off", RESET_CYCLES, HOLD_OFF);
        idle(RESET_CYCLES);
        reset = 1'b0;
        idle(HOLD_OFF + 1);

        // Handshake and reset value
        begin_case("handshake", "ID and SCRATCH, acknowledge one cycle after the access is taken");
        read_register(IDENTITY_ADDRESS, value);
        check("ID", value, IDENTITY);
        write_register(SCRATCH, 32'h1234_5678);
        read_register(SCRATCH, value);
        check("SCRATCH", value, 32'h1234_5678);
        end_case();

        begin_case("reset_value", "SPILL_STALL after the first reset");
        expect_spill("SPILL_STALL", 32'd0);
        end_case();

        // Each core alone, read in the first cycle its bit is set
        begin_case("set_cycle", "a stall in cycle s is read in cycle s + 1 in the bit of its core");
        for (int core = 0; core < 4; core++) begin
            prepare(4'd0);
            taken = cycle + 1 + TAKE_DELAY;
            fork
                stall_at(taken - 1, 4'(1 << core));
                read_at(taken, SPILL_STALL, value);
            join
            check($sformatf("core %0d, read in cycle s + 1", core), value, 32'(1 << core));
            expect_spill($sformatf("core %0d, later read", core), 32'(1 << core));
        end
        end_case();

        // A read taken in the stall cycle returns the register as it was before the stall, so the
        // stall's bit reads 0 there and 1 in the next read.
        begin_case("read_in_stall_cycle", "bit 3 set, core 1 stalls in the cycle the read is taken");
        prepare(4'b1000);
        taken = cycle + 1 + TAKE_DELAY;
        fork
            stall_at(taken, 4'b0010);
            read_at(taken, SPILL_STALL, value);
        join
        check("read in the stall cycle", value, 32'h0000_0008);
        expect_spill("next read", 32'h0000_000A);
        expect_spill("read again", 32'h0000_000A);
        end_case();

        // Clear of bit 0 against a stall of core 0
        begin_case("clear_before_stall", "bit 0 set, cleared in cycle s - 1, core 0 stalls in cycle s");
        prepare(4'b0001);
        taken = cycle + 1 + TAKE_DELAY;
        fork
            stall_at(taken + 1, 4'b0001);
            write_at(taken, SPILL_STALL, 32'h0000_0001);
        join
        expect_spill("after the clear", 32'h0000_0001);
        end_case();

        begin_case("clear_in_stall_cycle", "bit 0 set, cleared in cycle s, core 0 stalls in cycle s");
        prepare(4'b0001);
        taken = cycle + 1 + TAKE_DELAY;
        fork
            stall_at(taken, 4'b0001);
            write_at(taken, SPILL_STALL, 32'h0000_0001);
        join
        expect_spill("after the clear", 32'h0000_0001);
        end_case();

        begin_case("clear_after_stall", "bit 0 clear, core 0 stalls in cycle s, cleared in cycle s + 1");
        prepare(4'b0000);
        taken = cycle + 1 + TAKE_DELAY;
        fork
            stall_at(taken - 1, 4'b0001);
            write_at(taken, SPILL_STALL, 32'h0000_0001);
        join
        expect_spill("after the clear", 32'h0000_0000);
        end_case();

        // One bit cleared while others stay set or are set in the same cycle
        begin_case("clear_one_bit", "bits 1 and 3 set, clear bit 1, then bit 3 while core 0 stalls");
        prepare(4'b1010);
        write_register(SPILL_STALL, 32'h0000_0002);
        expect_spill("after clearing bit 1", 32'h0000_0008);
        taken = cycle + 1 + TAKE_DELAY;
        fork
            stall_at(taken, 4'b0001);
            write_at(taken, SPILL_STALL, 32'h0000_0008);
        join
        expect_spill("after clearing bit 3", 32'h0000_0001);
        end_case();

        begin_case("write_zero", "every bit set, write 0");
        prepare(4'b1111);
        write_register(SPILL_STALL, 32'h0000_0000);
        expect_spill("after the write", 32'h0000_000F);
        end_case();

        begin_case("upper_bits", "every bit set, writes with bits [31:4] at 1");
        prepare(4'b1111);
        write_register(SPILL_STALL, 32'hFFFF_FFF0);
        expect_spill("after 0xFFFFFFF0", 32'h0000_000F);
        write_register(SPILL_STALL, 32'h5A5A_5A5A);
        expect_spill("after 0x5A5A5A5A", 32'h0000_0005);
        write_register(SPILL_STALL, 32'hFFFF_FFF5);
        expect_spill("after 0xFFFFFFF5", 32'h0000_0000);
        end_case();

        // Decoder reset with every bit set, then a stall after it
        begin_case("decoder_reset", "every bit set, decoder reset, then core 2 stalls");
        prepare(4'b1111);
        apply_reset(RESET_CYCLES);
        expect_spill("after the reset", 32'h0000_0000);
        stall(4'b0100);
        expect_spill("after the stall", 32'h0000_0004);
        end_case();

        $display("%0d of %0d cases passed", cases_run - cases_failed, cases_run);
        if (cases_failed != 0) begin
            $display("FAIL%s", failed_cases);
            $fatal(1, "register file testbench failed");
        end
        $display("PASS");
        $finish;
    end

endmodule
