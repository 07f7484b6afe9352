// Register port and register file testbench

`timescale 1ns / 1ps

// Core configuration port with a random answer delay
module cfg_responder (
    input  logic        clk,
    input  logic        reset,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata
);

    logic [31:0] registers [0:1023];
    int          writes [0:1023];
    int          errors = 0;
    int          accesses = 0;
    int          delay = 0;
    logic        started = 1'b0;
    logic        held_we;
    logic [9:0]  held_addr;
    logic [31:0] held_wdata;

    initial begin
        for (int i = 0; i < 1024; i++) begin
            registers[i] = '0;
            writes[i] = 0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            cfg_ack <= 1'b0;
            started <= 1'b0;
        end else if (cfg_req && !cfg_ack) begin
            if (!started) begin
                started <= 1'b1;
                held_we <= cfg_we;
                held_addr <= cfg_addr;
                held_wdata <= cfg_wdata;
                delay <= $urandom_range(5);
            end else begin
                // Fields must stay put while the request is up
                if (cfg_we !== held_we || cfg_addr !== held_addr || cfg_wdata !== held_wdata) begin
                    $display("  %m: fields moved during a request");
                    errors++;
                end
                if (delay == 0) begin
                    if (held_we) begin
                        registers[held_addr] <= held_wdata;
                        writes[held_addr] <= writes[held_addr] + 1;
                    end
                    cfg_rdata <= registers[held_addr];
                    cfg_ack <= 1'b1;
                    started <= 1'b0;
                    accesses <= accesses + 1;
                end else begin
                    delay <= delay - 1;
                end
            end
        end else if (!cfg_req && cfg_ack) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= {$urandom};
        end else if (!cfg_req) begin
            started <= 1'b0;
        end
    end

endmodule

module register_crossing_tb;

    localparam logic [31:0] IDENTITY = 32'h4C445043;
    localparam int TRACKED = 1 + 4 * 8;
    localparam int CANDIDATES = 8;

    // Independent clocks
    logic clk_dec = 1'b0;
    logic clk_reg = 1'b0;

    always #0.5 clk_dec = ~clk_dec;
    always #5.15 clk_reg = ~clk_reg;

    // Resets, synchronized as in the top
    logic rst_dec_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic reset_dec;
    logic reset_reg;

    reset_sync u_rst_dec (
        .clk       (clk_dec),
        .rst_in_n  (rst_dec_n),
        .test_mode (1'b0),
        .reset     (reset_dec)
    );

    reset_sync u_rst_reg (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (1'b0),
        .reset     (reset_reg)
    );

    // Units
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         request;
    logic         we;
    logic [15:0]  address;
    logic [31:0]  write_data;
    logic         acknowledge;
    logic [31:0]  read_data;
    logic [3:0]   queued = 4'd7;
    logic [4:0]   slots_used = 5'd19;
    logic [3:0]   cfg_req;
    logic         cfg_we;
    logic [9:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [3:0]   cfg_ack;
    logic [127:0] cfg_rdata;

    register_port u_register_port (
        .clk         (clk_reg),
        .reset       (reset_reg),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .request     (request),
        .we          (we),
        .address     (address),
        .write_data  (write_data),
        .acknowledge (acknowledge),
        .read_data   (read_data)
    );

    register_file u_register_file (
        .clk         (clk_dec),
        .reset       (reset_dec),
        .request     (request),
        .we          (we),
        .address     (address),
        .write_data  (write_data),
        .acknowledge (acknowledge),
        .read_data   (read_data),
        .queued      (queued),
        .slots_used  (slots_used),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata)
    );

    cfg_responder u_core0 (clk_dec, reset_dec, cfg_req[0], cfg_we, cfg_addr, cfg_wdata, cfg_ack[0], cfg_rdata[31:0]);
    cfg_responder u_core1 (clk_dec, reset_dec, cfg_req[1], cfg_we, cfg_addr, cfg_wdata, cfg_ack[1], cfg_rdata[63:32]);
    cfg_responder u_core2 (clk_dec, reset_dec, cfg_req[2], cfg_we, cfg_addr, cfg_wdata, cfg_ack[2], cfg_rdata[95:64]);
    cfg_responder u_core3 (clk_dec, reset_dec, cfg_req[3], cfg_we, cfg_addr, cfg_wdata, cfg_ack[3], cfg_rdata[127:96]);

    // Test state
    int passed = 0;
    int failed = 0;
    int errors = 0;
    int dec_resets = 0;
    int reg_resets = 0;
    logic reset_reg_seen = 1'b0;
    logic [31:0] candidates [0:TRACKED - 1][0:CANDIDATES - 1];
    int          candidate_count [0:TRACKED - 1];

    // Core protocol errors
    function automatic int core_errors();
        return u_core0.errors + u_core1.errors + u_core2.errors + u_core3.errors;
    endfunction

    function automatic int core_accesses();
        return u_core0.accesses + u_core1.accesses + u_core2.accesses + u_core3.accesses;
    endfunction

    // reg_ack stays 0 while the port is in reset
    always @(posedge clk_reg) begin
        reset_reg_seen <= reset_reg;
    end

    always @(negedge clk_reg) begin
        if (reset_reg_seen && reg_ack) begin
            $display("  reg_ack is 1 during the register reset");
            errors++;
        end
    end

    // Address of a tracked register
    function automatic logic [15:0] tracked_address(int index);
        if (index == 0) begin
            return 16'h0002;
        end
        return {4'((index - 1) / 8 + 1), 2'b00, 10'((index - 1) % 8 * 37 + 16)};
    endfunction

    // Candidate sets
    function automatic void set_only(int index, logic [31:0] value);
        candidates[index][0] = value;
        candidate_count[index] = 1;
    endfunction

    function automatic void add_candidate(int index, logic [31:0] value);
        for (int i = 0; i < candidate_count[index]; i++) begin
            if (candidates[index][i] == value) begin
                return;
            end
        end
        if (candidate_count[index] < CANDIDATES) begin
            candidates[index][candidate_count[index]] = value;
            candidate_count[index]++;
        end else begin
            candidate_count[index] = -1;
        end
    endfunction

    function automatic bit is_candidate(int index, logic [31:0] value);
        if (candidate_count[index] < 0) begin
            return 1'b1;
        end
        for (int i = 0; i < candidate_count[index]; i++) begin
            if (candidates[index][i] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // One access from the master. With give_up set, the master drops its
    // request when the register reset comes and reports the access abandoned.
    task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                          input bit give_up, output logic [31:0] value, output int cycles, output bit abandoned);
        abandoned = 1'b0;
        @(negedge clk_reg);
        reg_we = write;
        reg_addr = addr;
        reg_wdata = data;
        reg_req = 1'b1;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
            if (give_up && rst_reg_n === 1'b0) begin
                abandoned = 1'b1;
            end
        end while (reg_ack !== 1'b1 && !abandoned && cycles < 2000);
        if (cycles >= 2000) begin
            $display("  no acknowledge for %h", addr);
            errors++;
        end
        value = reg_rdata;
        @(negedge clk_reg);
        reg_req = 1'b0;
        // A master that gives up is reset with the port, so it waits out the reset
        while (abandoned && rst_reg_n !== 1'b1) begin
            @(negedge clk_reg);
        end
        while (reg_ack !== 1'b0) begin
            @(negedge clk_reg);
        end
    endtask

    task automatic write_register(logic [15:0] addr, logic [31:0] data);
        logic [31:0] value;
        int          cycles;
        bit          abandoned;
        access(1'b1, addr, data, 1'b0, value, cycles, abandoned);
    endtask

    task automatic read_register(logic [15:0] addr, output logic [31:0] value);
        int cycles;
        bit abandoned;
        access(1'b0, addr, 32'd0, 1'b0, value, cycles, abandoned);
    endtask

    task automatic expect_read(logic [15:0] addr, logic [31:0] expected);
        logic [31:0] value;
        read_register(addr, value);
        if (value !== expected) begin
            $display("  read %h: got %h, expected %h", addr, value, expected);
            errors++;
        end
    endtask

    // Reset both sides
    task automatic reset_all();
        rst_dec_n = 1'b0;
        rst_reg_n = 1'b0;
        dec_resets++;
        reg_resets++;
        #200;
        rst_dec_n = 1'b1;
        rst_reg_n = 1'b1;
        #100;
    endtask

    task automatic finish_test(string name);
        errors += core_errors();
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

    // Top registers
    task automatic test_top_registers();
        logic [31:0] value;
        int          cycles;
        bit          abandoned;
        reset_all();
        expect_read(16'h0000, IDENTITY);
        expect_read(16'h0001, {23'd0, slots_used, queued});
        expect_read(16'h0002, 32'd0);
        for (int i = 0; i < 8; i++) begin
            value = $urandom;
            write_register(16'h0002, value);
            expect_read(16'h0002, value);
        end
        write_register(16'h0000, 32'h12345678);
        expect_read(16'h0000, IDENTITY);
        access(1'b0, 16'h0000, 32'd0, 1'b0, value, cycles, abandoned);
        $display("  top read acknowledged after %0d register cycles", cycles);
        finish_test("top_registers");
    endtask

    // Unmapped addresses read 0 and reach no core
    task automatic test_unmapped();
        logic [15:0] addresses [8] = '{16'h0003, 16'h0FFF, 16'h5000, 16'hF123, 16'h1400, 16'h2C10, 16'h3800, 16'h0102};
        int          previous;
        reset_all();
        write_register(16'h0002, 32'hA5A5F00F);
        previous = core_accesses();
        foreach (addresses[i]) begin
            write_register(addresses[i], $urandom);
            expect_read(addresses[i], 32'd0);
        end
        if (core_accesses() != previous) begin
            $display("  %0d core accesses for unmapped addresses", core_accesses() - previous);
            errors++;
        end
        expect_read(16'h0002, 32'hA5A5F00F);
        finish_test("unmapped");
    endtask

    // Core registers through the cfg handshake
    task automatic test_cores();
        logic [31:0] shadow [0:3][0:15];
        logic [9:0]  offsets [16];
        int          cycles;
        logic [31:0] value;
        bit          abandoned;
        reset_all();
        for (int j = 0; j < 16; j++) begin
            offsets[j] = 10'($urandom);
        end
        for (int j = 0; j < 16; j++) begin
            for (int k = 1; k < 16; k++) begin
                if (offsets[k] == offsets[j] && k != j) begin
                    offsets[k] = offsets[k] + 10'd1;
                end
            end
        end
        for (int core = 0; core < 4; core++) begin
            for (int j = 0; j < 16; j++) begin
                shadow[core][j] = $urandom;
                write_register({4'(core + 1), 2'b00, offsets[j]}, shadow[core][j]);
            end
        end
        for (int core = 0; core < 4; core++) begin
            for (int j = 0; j < 16; j++) begin
                expect_read({4'(core + 1), 2'b00, offsets[j]}, shadow[core][j]);
            end
        end
        access(1'b0, 16'h3000 | 16'(offsets[0]), 32'd0, 1'b0, value, cycles, abandoned);
        $display("  core read acknowledged after %0d register cycles", cycles);
        finish_test("cores");
    endtask

    // A request during the decoder reset waits and is applied after it
    task automatic test_decoder_reset_wait();
        logic [31:0] value;
        int          cycles;
        bit          abandoned;
        reset_all();
        write_register(16'h0002, 32'h11111111);
        rst_dec_n = 1'b0;
        dec_resets++;
        fork
            begin
                #20;
                access(1'b1, 16'h0002, 32'h22222222, 1'b0, value, cycles, abandoned);
            end
            begin
                #300;
                if (reg_ack !== 1'b0 || acknowledge !== 1'b0) begin
                    $display("  request acknowledged during the decoder reset");
                    errors++;
                end
                rst_dec_n = 1'b1;
            end
        join
        expect_read(16'h0002, 32'h22222222);
        finish_test("decoder_reset_wait");
    endtask

    // A request held through the register reset is performed after it
    task automatic test_register_reset_held();
        logic [31:0] value;
        int          cycles;
        bit          abandoned;
        reset_all();
        fork
            access(1'b1, 16'h0002, 32'h33333333, 1'b0, value, cycles, abandoned);
            begin
                #12;
                rst_reg_n = 1'b0;
                reg_resets++;
                #100;
                rst_reg_n = 1'b1;
            end
        join
        expect_read(16'h0002, 32'h33333333);
        finish_test("register_reset_held");
    endtask

    // A write already acknowledged is done again after the register reset
    task automatic test_register_reset_repeat();
        int previous;
        reset_all();
        previous = u_core2.writes[10'h155];
        @(negedge clk_reg);
        reg_we = 1'b1;
        reg_addr = 16'h3155;
        reg_wdata = 32'h44444444;
        reg_req = 1'b1;
        while (reg_ack !== 1'b1) begin
            @(negedge clk_reg);
        end
        rst_reg_n = 1'b0;
        reg_resets++;
        #100;
        rst_reg_n = 1'b1;
        while (reg_ack !== 1'b1) begin
            @(negedge clk_reg);
        end
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) begin
            @(negedge clk_reg);
        end
        if (u_core2.writes[10'h155] != previous + 2) begin
            $display("  core write done %0d times, expected 2", u_core2.writes[10'h155] - previous);
            errors++;
        end
        expect_read(16'h3155, 32'h44444444);
        finish_test("register_reset_repeat");
    endtask

    // Both resets together with the request dropped: nothing is performed
    task automatic test_both_resets();
        int previous;
        reset_all();
        previous = u_core1.writes[10'h0AA];
        @(negedge clk_reg);
        reg_we = 1'b1;
        reg_addr = 16'h20AA;
        reg_wdata = 32'h55555555;
        reg_req = 1'b1;
        #1;
        rst_dec_n = 1'b0;
        rst_reg_n = 1'b0;
        dec_resets++;
        reg_resets++;
        #50;
        reg_req = 1'b0;
        #100;
        rst_dec_n = 1'b1;
        rst_reg_n = 1'b1;
        #500;
        if (reg_ack !== 1'b0 || request !== 1'b0 || acknowledge !== 1'b0 || cfg_req !== 4'd0) begin
            $display("  port not idle after both resets");
            errors++;
        end
        if (u_core1.writes[10'h0AA] != previous) begin
            $display("  write performed after both resets");
            errors++;
        end
        finish_test("both_resets");
    endtask

    // Random accesses against random resets: old or new, never torn
    task automatic test_reset_storm();
        bit stop = 1'b0;
        reset_all();
        for (int index = 0; index < TRACKED; index++) begin
            write_register(tracked_address(index), 32'd0);
            set_only(index, 32'd0);
        end
        fork
            begin
                for (int round = 0; round < 600; round++) begin
                    int          index;
                    logic        write;
                    logic [31:0] data;
                    logic [31:0] value;
                    int          cycles;
                    bit          abandoned;
                    int          dec_before;
                    int          reg_before;
                    bit          overlapped;
                    index = $urandom_range(TRACKED - 1);
                    write = $urandom_range(1);
                    data = $urandom;
                    dec_before = dec_resets;
                    reg_before = reg_resets;
                    if ($urandom_range(9) == 0) begin
                        access(1'b0, 16'h0000, 32'd0, 1'b0, value, cycles, abandoned);
                        if (value !== IDENTITY) begin
                            $display("  ID read %h at %0t", value, $realtime);
                            errors++;
                        end
                        continue;
                    end
                    access(write, tracked_address(index), data, $urandom_range(1), value, cycles, abandoned);
                    overlapped = (dec_resets != dec_before) || (reg_resets != reg_before);
                    if (write) begin
                        if (abandoned || overlapped) begin
                            add_candidate(index, data);
                        end else begin
                            set_only(index, data);
                        end
                    end else if (!abandoned) begin
                        if (!is_candidate(index, value)) begin
                            $display("  read %h: %h is neither an old nor a new value at %0t", tracked_address(index), value, $realtime);
                            errors++;
                        end
                        if (!overlapped) begin
                            set_only(index, value);
                        end
                    end
                end
                stop = 1'b1;
            end
            begin
                while (!stop) begin
                    #($urandom_range(3000, 300));
                    if (stop) begin
                        break;
                    end
                    case ($urandom_range(2))
                        0: begin
                            rst_dec_n = 1'b0;
                            dec_resets++;
                            // The decoder reset clears the scratch register
                            add_candidate(0, 32'd0);
                            #($urandom_range(40, 9));
                            rst_dec_n = 1'b1;
                        end
                        1: begin
                            rst_reg_n = 1'b0;
                            reg_resets++;
                            #($urandom_range(200, 90));
                            rst_reg_n = 1'b1;
                        end
                        default: begin
                            rst_dec_n = 1'b0;
                            rst_reg_n = 1'b0;
                            dec_resets++;
                            reg_resets++;
                            add_candidate(0, 32'd0);
                            #($urandom_range(200, 90));
                            rst_dec_n = 1'b1;
                            rst_reg_n = 1'b1;
                        end
                    endcase
                end
            end
        join
        #500;
        for (int index = 0; index < TRACKED; index++) begin
            logic [31:0] value;
            read_register(tracked_address(index), value);
            if (!is_candidate(index, value)) begin
                $display("  final read %h: %h is neither an old nor a new value", tracked_address(index), value);
                errors++;
            end
        end
        $display("  %0d decoder and %0d register resets", dec_resets, reg_resets);
        finish_test("reset_storm");
    endtask

    // Watchdog
    initial begin
        #5ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "testbench timed out");
    end

    initial begin
        test_top_registers();
        test_unmapped();
        test_cores();
        test_decoder_reset_wait();
        test_register_reset_held();
        test_register_reset_repeat();
        test_both_resets();
        test_reset_storm();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "register_crossing_tb failed");
        end
        $finish;
    end

endmodule
