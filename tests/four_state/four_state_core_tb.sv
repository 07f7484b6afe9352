// Four-state reset check of ldpc_core

`timescale 1ns / 1fs

module four_state_core_tb;

    localparam real HALF = 0.5;

    // Reset length as the top gives it, and the edges to clear the outputs (reset register, output register)
    localparam int RESET_CYCLES = 8;
    localparam int CLEAR = 2;

    localparam int RUN_CYCLES = 2000;
    localparam int SETTLE_CYCLES = 400;
    localparam int CFG_TIMEOUT = 100;

    localparam logic [9:0] MODE = 10'h001;
    localparam logic [9:0] STATUS = 10'h002;
    localparam logic [31:0] MODE_RESET = 32'h0000_0580;
    localparam logic [31:0] STATUS_IDLE = 32'h1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(HALF) clk = ~clk;

    // Every input known from time 0
    logic        ch_valid = 1'b0;
    logic [63:0] ch_data = '0;
    logic        hd_ready = 1'b1;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [9:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_in = '0;
    logic [1:0]  eco_in = '0;

    wire         ch_ready;
    wire         hd_valid;
    wire [63:0]  hd_data;
    wire         hd_last;
    wire         hd_fail;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire [3:0]   scan_out;
    wire [1:0]   eco_out;

    ldpc_core dut (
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
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .eco_in    (eco_in),
        .eco_out   (eco_out)
    );

    // Results
    int    unknown_samples[string];
    string unknown_order[$];
    int    other_errors = 0;
    int    cycles = 0;
    bit    checking = 1'b0;
    string phase = "power-up";

    function automatic void check(input string name, input bit unknown);
        if (!unknown) begin
            return;
        end
        if (!unknown_samples.exists(name)) begin
            unknown_samples[name] = 0;
            unknown_order.push_back(name);
            $display("[%10.3f ns] UNKNOWN %s at cycle %0d (%s)", $realtime, name, cycles, phase);
        end
        unknown_samples[name]++;
    endfunction

    function automatic void error(input string what);
        other_errors++;
        $display("[%10.3f ns] ERROR %s (%s)", $realtime, what, phase);
    endfunction

    // Sample the outputs in the middle of every cycle
    always @(negedge clk) begin
        if (checking) begin
            cycles++;
            check("ch_ready", $isunknown(ch_ready));
            check("hd_valid", $isunknown(hd_valid));
            check("hd_last", $isunknown(hd_last));
            check("hd_fail", $isunknown(hd_fail));
            check("cfg_ack", $isunknown(cfg_ack));
            check("eco_out", $isunknown(eco_out));
            if (hd_valid === 1'b1) begin
                check("hd_data", $isunknown(hd_data));
            end
            if (cfg_ack === 1'b1) begin
                check("cfg_rdata", $isunknown(cfg_rdata));
            end
        end
    end

    // Read one register through the four-phase port
    task automatic cfg_read(input logic [9:0] address, input logic [31:0] expected);
        int          waited;
        logic [31:0] value;
        @(posedge clk);
        cfg_we <= 1'b0;
        cfg_addr <= address;
        cfg_req <= 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
        value = cfg_rdata;
        cfg_req <= 1'b0;
        if (cfg_ack !== 1'b1) begin
            error($sformatf("read %03h: no acknowledge in %0d cycles (cfg_ack %b)", address, CFG_TIMEOUT, cfg_ack));
            return;
        end
        if (value !== expected) begin
            error($sformatf("read %03h: %08h, expected %08h", address, value, expected));
        end else begin
            $display("[%10.3f ns] %s: read %03h = %08h after %0d cycles", $realtime, phase, address, value, waited);
        end
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
        if (cfg_ack !== 1'b0) begin
            error($sformatf("read %03h: acknowledge still %b after %0d cycles", address, cfg_ack, CFG_TIMEOUT));
        end
    endtask

    task automatic pulse_reset();
        $display("[%10.3f ns] %s: rst_n low for %0d cycles", $realtime, phase, RESET_CYCLES);
        rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
    endtask

    initial begin : main
        string names;

        // Start the checks once the reset has reached the outputs
        $display("[%10.3f ns] power-up: state unknown, rst_n low for %0d cycles", $realtime, RESET_CYCLES);
        repeat (CLEAR) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CLEAR) @(posedge clk);
        rst_n <= 1'b1;
        $display("[%10.3f ns] power-up: reset released", $realtime);
        repeat (RUN_CYCLES) @(posedge clk);
        $display("[%10.3f ns] power-up: %0d cycles checked", $realtime, cycles);

        phase = "reads";
        cfg_read(STATUS, STATUS_IDLE);
        cfg_read(MODE, MODE_RESET);

        // Reset again while a read is in flight
        phase = "rst_n again";
        fork
            cfg_read(STATUS, STATUS_IDLE);
            begin
                @(posedge clk);
                @(posedge clk);
                pulse_reset();
            end
        join
        repeat (SETTLE_CYCLES) @(posedge clk);
        cfg_read(STATUS, STATUS_IDLE);

        phase = "end";
        $display("[%10.3f ns] end: %0d cycles checked", $realtime, cycles);
        foreach (unknown_order[i]) begin
            $display("  unknown %s in %0d samples", unknown_order[i], unknown_samples[unknown_order[i]]);
            names = {names, (i == 0) ? "" : ", ", unknown_order[i]};
        end
        if (unknown_order.size() == 0 && other_errors == 0) begin
            $display("FOUR-STATE PASS ldpc_core");
        end else begin
            if (unknown_order.size() == 0) begin
                names = "none";
            end
            $error("ldpc_core has unknown outputs or errors");
            $display("FOUR-STATE FAIL ldpc_core: unknown outputs: %s; %0d other errors", names, other_errors);
        end
        $finish;
    end

    initial begin : watchdog
        #20us;
        $error("watchdog");
        $display("FOUR-STATE FAIL ldpc_core: watchdog in phase %s", phase);
        $finish;
    end

endmodule
