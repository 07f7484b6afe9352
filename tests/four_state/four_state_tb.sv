// Four-state reset check of ldpc_top

`timescale 1ns / 1fs

module four_state_tb;

    localparam real DEC_HALF = 0.5;
    localparam real TX_HALF = 0.67815;
    localparam real REG_HALF = 5.0;

    // Shortest legal reset, and the edges each domain needs to clear its outputs
    localparam int RESET_CYCLES = 8;
    localparam int DEC_CLEAR = 5;
    localparam int TX_CLEAR = 5;
    localparam int REG_CLEAR = 3;

    localparam real RUN_NS = 2000.0;
    localparam real SETTLE_NS = 400.0;
    localparam int REG_TIMEOUT = 100;

    localparam logic [15:0] TOP_ID = 16'h0000;
    localparam logic [15:0] CORE0_ENABLE = 16'h1000;
    localparam logic [15:0] CORE0_STATUS = 16'h1002;
    localparam logic [15:0] CORE3_STATUS = 16'h4002;
    localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
    localparam logic [31:0] STATUS_IDLE = 32'h1;

    // Clocks run from time 0 unless clk_reg starts late, resets are low from time 0
    logic clk_dec = 1'b0;
    logic clk_tx = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_dec_n = 1'b0;
    logic rst_tx_n = 1'b0;
    logic rst_reg_n = 1'b0;

    always #(DEC_HALF) clk_dec = ~clk_dec;
    always #(TX_HALF) clk_tx = ~clk_tx;

    // Start clk_reg late with +reg_clock_start_ns=N (design review case S-1)
    int reg_clock_start_ns = 0;

    initial begin : reg_clock
        void'($value$plusargs("reg_clock_start_ns=%d", reg_clock_start_ns));
        #(1.0 * reg_clock_start_ns);
        forever #(REG_HALF) clk_reg = ~clk_reg;
    end

    // Every input known from time 0
    logic         llr_valid = 1'b0;
    logic         llr_first = 1'b0;
    logic [159:0] llr_data = '0;
    logic         out_ready = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic [255:0] tx_in = '0;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [19:0]  scan_in = '0;

    wire          llr_ready;
    wire          out_valid;
    wire [63:0]   out_data;
    wire          out_last;
    wire          out_fail;
    wire          reg_ack;
    wire [31:0]   reg_rdata;
    wire [255:0]  tx_out;
    wire [19:0]   scan_out;

    ldpc_top dut (
        .clk_dec   (clk_dec),
        .clk_tx    (clk_tx),
        .clk_reg   (clk_reg),
        .rst_dec_n (rst_dec_n),
        .rst_tx_n  (rst_tx_n),
        .rst_reg_n (rst_reg_n),
        .llr_valid (llr_valid),
        .llr_ready (llr_ready),
        .llr_first (llr_first),
        .llr_data  (llr_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_fail  (out_fail),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .tx_in     (tx_in),
        .tx_out    (tx_out),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Results
    int    unknown_samples[string];
    string unknown_order[$];
    int    other_errors = 0;
    int    dec_cycles = 0;
    int    tx_cycles = 0;
    int    reg_cycles = 0;
    bit    check_dec = 1'b0;
    bit    check_tx = 1'b0;
    bit    check_reg = 1'b0;
    string phase = "power-up";

    function automatic void check(input string name, input bit unknown, input string clock, input int cycle);
        if (!unknown) begin
            return;
        end
        if (!unknown_samples.exists(name)) begin
            unknown_samples[name] = 0;
            unknown_order.push_back(name);
            $display("[%10.3f ns] UNKNOWN %s at %s cycle %0d (%s)", $realtime, name, clock, cycle, phase);
        end
        unknown_samples[name]++;
    endfunction

    function automatic void error(input string what);
        other_errors++;
        $display("[%10.3f ns] ERROR %s (%s)", $realtime, what, phase);
    endfunction

    // Sample the outputs in the middle of every cycle
    always @(negedge clk_dec) begin
        if (check_dec) begin
            dec_cycles++;
            check("llr_ready", $isunknown(llr_ready), "clk_dec", dec_cycles);
            check("out_valid", $isunknown(out_valid), "clk_dec", dec_cycles);
            check("out_last", $isunknown(out_last), "clk_dec", dec_cycles);
            check("out_fail", $isunknown(out_fail), "clk_dec", dec_cycles);
            if (out_valid === 1'b1) begin
                check("out_data", $isunknown(out_data), "clk_dec", dec_cycles);
            end
        end
    end

    always @(negedge clk_tx) begin
        if (check_tx) begin
            tx_cycles++;
            check("tx_out", $isunknown(tx_out), "clk_tx", tx_cycles);
        end
    end

    always @(negedge clk_reg) begin
        if (check_reg) begin
            reg_cycles++;
            check("reg_ack", $isunknown(reg_ack), "clk_reg", reg_cycles);
            if (reg_ack === 1'b1) begin
                check("reg_rdata", $isunknown(reg_rdata), "clk_reg", reg_cycles);
            end
        end
    end

    // Change the sample input every cycle
    always @(posedge clk_tx) begin
        tx_in <= {8{tx_in[31:0] + 32'h0101_0101}};
    end

    // Hold a reset low for RESET_CYCLES edges of its clock
    task automatic pulse_dec();
        $display("[%10.3f ns] %s: rst_dec_n low for %0d cycles", $realtime, phase, RESET_CYCLES);
        @(posedge clk_dec);
        rst_dec_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_dec);
        rst_dec_n <= 1'b1;
    endtask

    task automatic pulse_tx();
        $display("[%10.3f ns] %s: rst_tx_n low for %0d cycles", $realtime, phase, RESET_CYCLES);
        @(posedge clk_tx);
        rst_tx_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_tx);
        rst_tx_n <= 1'b1;
    endtask

    task automatic pulse_reg();
        $display("[%10.3f ns] %s: rst_reg_n low for %0d cycles", $realtime, phase, RESET_CYCLES);
        @(posedge clk_reg);
        rst_reg_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_reg);
        rst_reg_n <= 1'b1;
    endtask

    // Read one register through the four-phase port
    task automatic reg_read(input logic [15:0] address, input logic [31:0] expected);
        int          cycles;
        logic [31:0] value;
        @(posedge clk_reg);
        reg_we <= 1'b0;
        reg_addr <= address;
        reg_req <= 1'b1;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < REG_TIMEOUT);
        value = reg_rdata;
        reg_req <= 1'b0;
        if (reg_ack !== 1'b1) begin
            error($sformatf("read %04h: no acknowledge in %0d clk_reg cycles (reg_ack %b)", address, REG_TIMEOUT, reg_ack));
            return;
        end
        if (value !== expected) begin
            error($sformatf("read %04h: %08h, expected %08h", address, value, expected));
        end else begin
            $display("[%10.3f ns] %s: read %04h = %08h after %0d cycles", $realtime, phase, address, value, cycles);
        end
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < REG_TIMEOUT);
        if (reg_ack !== 1'b0) begin
            error($sformatf("read %04h: acknowledge still %b after %0d cycles", address, reg_ack, REG_TIMEOUT));
        end
    endtask

    // Release the power-up resets in the order that +reset_order names and start each domain's checks once its
    // path is clear. rst_dec_n is released after 8 clk_dec cycles (dec_first), with rst_reg_n (together) or
    // 8 clk_dec cycles after rst_reg_n (reg_first); +dec_reset_cycles=N holds it N cycles instead. When clk_reg
    // starts late, rst_dec_n also waits for three clk_reg cycles after clk_reg starts.
    string reset_order = "dec_first";

    initial begin : dec_start
        int dec_reset_cycles;
        void'($value$plusargs("reset_order=%s", reset_order));
        if (!(reset_order inside {"dec_first", "together", "reg_first"})) begin
            error($sformatf("unknown reset order %s", reset_order));
        end
        repeat (DEC_CLEAR) @(posedge clk_dec);
        check_dec = 1'b1;
        if ($value$plusargs("dec_reset_cycles=%d", dec_reset_cycles)) begin
            repeat (dec_reset_cycles - DEC_CLEAR) @(posedge clk_dec);
        end else if (reset_order == "dec_first") begin
            repeat (RESET_CYCLES - DEC_CLEAR) @(posedge clk_dec);
            if (reg_clock_start_ns > 0) begin
                repeat (3) @(posedge clk_reg);
                @(posedge clk_dec);
            end
        end else begin
            wait (rst_reg_n === 1'b1);
            if (reset_order == "reg_first") begin
                repeat (RESET_CYCLES) @(posedge clk_dec);
            end
        end
        rst_dec_n <= 1'b1;
    end

    initial begin : tx_start
        repeat (TX_CLEAR) @(posedge clk_tx);
        check_tx = 1'b1;
        repeat (RESET_CYCLES - TX_CLEAR) @(posedge clk_tx);
        rst_tx_n <= 1'b1;
    end

    initial begin : reg_start
        repeat (REG_CLEAR) @(posedge clk_reg);
        check_reg = 1'b1;
        repeat (RESET_CYCLES - REG_CLEAR) @(posedge clk_reg);
        rst_reg_n <= 1'b1;
    end

    initial begin : main
        string names;

        $display("[%10.3f ns] power-up: state unknown, all resets low from time 0, released %s", $realtime, reset_order);
        if (reg_clock_start_ns > 0) begin
            $display("[%10.3f ns] power-up: clk_reg starts at %0d ns", $realtime, reg_clock_start_ns);
        end
        fork
            @(posedge rst_dec_n) $display("[%10.3f ns] power-up: rst_dec_n released", $realtime);
            @(posedge rst_tx_n) $display("[%10.3f ns] power-up: rst_tx_n released", $realtime);
            @(posedge rst_reg_n) $display("[%10.3f ns] power-up: rst_reg_n released", $realtime);
        join
        #(RUN_NS);
        $display("[%10.3f ns] power-up: %0d clk_dec, %0d clk_tx, %0d clk_reg cycles checked", $realtime, dec_cycles, tx_cycles, reg_cycles);

        // Read through the register path that started unknown
        // A request left over from power-up must not have enabled core 0
        phase = "reads";
        reg_read(CORE0_ENABLE, 32'h0);
        reg_read(TOP_ID, ID_VALUE);
        reg_read(CORE0_STATUS, STATUS_IDLE);
        reg_read(CORE3_STATUS, STATUS_IDLE);

        // Reset each domain alone while the others run
        phase = "rst_tx_n alone";
        pulse_tx();
        #(SETTLE_NS);
        phase = "rst_reg_n alone";
        pulse_reg();
        #(SETTLE_NS);
        reg_read(TOP_ID, ID_VALUE);

        // Reset the decoder side while a read is in flight
        phase = "rst_dec_n alone";
        fork
            reg_read(CORE0_STATUS, STATUS_IDLE);
            begin
                @(posedge reg_req);
                @(posedge clk_reg);
                pulse_dec();
            end
        join
        #(SETTLE_NS);

        // Both resets again in the run's order, then a read
        phase = {"rst_reg_n and rst_dec_n, ", reset_order};
        case (reset_order)
            "dec_first": begin
                pulse_dec();
                pulse_reg();
            end
            "together": fork
                pulse_reg();
                begin
                    repeat (RESET_CYCLES) @(posedge clk_reg);
                    #(2.0 * REG_HALF - 2.0 * RESET_CYCLES * DEC_HALF);
                    $display("[%10.3f ns] %s: rst_dec_n low for %0d cycles", $realtime, phase, RESET_CYCLES);
                    rst_dec_n = 1'b0;
                    #(2.0 * RESET_CYCLES * DEC_HALF);
                    rst_dec_n = 1'b1;
                end
            join
            default: begin
                pulse_reg();
                pulse_dec();
            end
        endcase
        #(SETTLE_NS);
        reg_read(CORE3_STATUS, STATUS_IDLE);

        phase = "end";
        $display("[%10.3f ns] end: %0d clk_dec, %0d clk_tx, %0d clk_reg cycles checked", $realtime, dec_cycles, tx_cycles, reg_cycles);
        foreach (unknown_order[i]) begin
            $display("  unknown %s in %0d samples", unknown_order[i], unknown_samples[unknown_order[i]]);
            names = {names, (i == 0) ? "" : ", ", unknown_order[i]};
        end
        if (unknown_order.size() == 0 && other_errors == 0) begin
            $display("FOUR-STATE PASS ldpc_top");
        end else begin
            if (unknown_order.size() == 0) begin
                names = "none";
            end
            $error("ldpc_top has unknown outputs or errors");
            $display("FOUR-STATE FAIL ldpc_top: unknown outputs: %s; %0d other errors", names, other_errors);
        end
        $finish;
    end

    initial begin : watchdog
        #20us;
        $error("watchdog");
        $display("FOUR-STATE FAIL ldpc_top: watchdog in phase %s", phase);
        $finish;
    end

endmodule
