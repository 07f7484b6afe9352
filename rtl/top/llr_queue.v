// LLR queue

module llr_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         llr_valid,
    output reg          llr_ready,
    input  wire         llr_first,
    input  wire [159:0] llr_data,

    output wire         available,
    output reg  [7:0]   read_base,
    input  wire         read_request,
    input  wire [7:0]   read_address,
    output wire         read_grant,
    output wire [479:0] row_data,
    input  wire         slot_release,
    output reg  [3:0]   queued
);

    localparam [7:0] SLOT_ROWS = 8'd22;
    localparam [7:0] LAST_BASE = 8'd220;
    localparam [3:0] SLOTS = 4'd11;

    reg         receiving;
    reg [5:0]   beat_count;
    reg [1:0]   position_count;
    reg [7:0]   row_address;
    reg [7:0]   write_base;
    reg         write_pending;
    reg [7:0]   write_address;
    reg [159:0] gather0;
    reg [159:0] gather1;
    reg [159:0] gather2;

    wire        accept;
    wire        keep;
    wire        last_in_row;
    wire        row_end;
    wire        complete;
    wire [3:0]  queued_kept;
    wire [3:0]  queued_grown;
    wire        gather_clock0;
    wire        gather_clock1;
    wire        gather_clock2;
    wire        ram_enable;
    wire [7:0]  ram_address;
    wire [127:0] ram_write_data0;
    wire [127:0] ram_write_data1;
    wire [127:0] ram_write_data2;
    wire [127:0] ram_write_data3;
    // Bits 127:120 of every word stay 0 and are never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] ram_read_data0;
    wire [127:0] ram_read_data1;
    wire [127:0] ram_read_data2;
    wire [127:0] ram_read_data3;
    /* verilator lint_on UNUSEDSIGNAL */

    // Classify the incoming beat.
    // The beat inputs arrive late in the cycle, so they only pick between
    // values prepared from the registers.
    assign last_in_row = (position_count == 2'd2) | (beat_count == 6'd63);
    assign accept = llr_valid & llr_ready;
    assign keep = accept & (llr_first | receiving);
    assign row_end = ~llr_first & last_in_row;
    assign complete = keep & ~llr_first & (beat_count == 6'd63);

    // Track the codeword being received
    always @(posedge clk) begin
        if (reset) begin
            receiving <= 1'b0;
            beat_count <= 6'd0;
            position_count <= 2'd0;
            row_address <= 8'd0;
            write_base <= 8'd0;
        end else begin
            if (accept & llr_first) begin
                receiving <= 1'b1;
            end
            if (keep & llr_first) begin
                beat_count <= 6'd1;
                position_count <= 2'd1;
                row_address <= write_base;
            end else if (keep) begin
                beat_count <= beat_count + 6'd1;
                position_count <= (position_count == 2'd2) ? 2'd0 : position_count + 2'd1;
                row_address <= last_in_row ? row_address + 8'd1 : row_address;
            end
            if (complete) begin
                receiving <= 1'b0;
                write_base <= (write_base == LAST_BASE) ? 8'd0 : write_base + SLOT_ROWS;
            end
        end
    end

    // Count held codewords
    assign queued_kept = queued - {3'd0, slot_release};
    assign queued_grown = queued_kept + 4'd1;

    always @(posedge clk) begin
        if (reset) begin
            queued <= 4'd0;
            llr_ready <= 1'b0;
            read_base <= 8'd0;
        end else begin
            queued <= complete ? queued_grown : queued_kept;
            llr_ready <= complete ? (queued_grown < SLOTS) : (queued_kept < SLOTS);
            if (slot_release) begin
                read_base <= (read_base == LAST_BASE) ? 8'd0 : read_base + SLOT_ROWS;
            end
        end
    end

    assign available = queued != 4'd0;

    // Schedule the row write
    always @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= keep & row_end;
        end
    end

    always @(posedge clk) begin
        if (keep & row_end) begin
            write_address <= row_address;
        end
    end

    // Gather registers
    clock_gate u_gate_gather0 (
        .clk         (clk),
        .enable      ((keep & (llr_first | (position_count == 2'd0))) | reset),
        .test_enable (scan_en),
        .gated_clk   (gather_clock0)
    );

    clock_gate u_gate_gather1 (
        .clk         (clk),
        .enable      ((keep & ~llr_first & (position_count == 2'd1)) | reset),
        .test_enable (scan_en),
        .gated_clk   (gather_clock1)
    );

    clock_gate u_gate_gather2 (
        .clk         (clk),
        .enable      ((keep & ~llr_first & (position_count == 2'd2)) | reset),
        .test_enable (scan_en),
        .gated_clk   (gather_clock2)
    );

    always @(posedge gather_clock0) begin
        gather0 <= llr_data;
    end

    always @(posedge gather_clock1) begin
        gather1 <= llr_data;
    end

    always @(posedge gather_clock2) begin
        gather2 <= llr_data;
    end

    // Share the port, writes first
    assign ram_enable = write_pending | read_request;
    assign ram_address = write_pending ? write_address : read_address;
    assign read_grant = read_request & ~write_pending;

    // Split each beat into quarters
    assign ram_write_data0 = {8'd0, gather2[39:0], gather1[39:0], gather0[39:0]};
    assign ram_write_data1 = {8'd0, gather2[79:40], gather1[79:40], gather0[79:40]};
    assign ram_write_data2 = {8'd0, gather2[119:80], gather1[119:80], gather0[119:80]};
    assign ram_write_data3 = {8'd0, gather2[159:120], gather1[159:120], gather0[159:120]};

    queue_sram u_ram0 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (write_pending),
        .address    (ram_address),
        .write_data (ram_write_data0),
        .read_data  (ram_read_data0)
    );

    queue_sram u_ram1 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (write_pending),
        .address    (ram_address),
        .write_data (ram_write_data1),
        .read_data  (ram_read_data1)
    );

    queue_sram u_ram2 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (write_pending),
        .address    (ram_address),
        .write_data (ram_write_data2),
        .read_data  (ram_read_data2)
    );

    queue_sram u_ram3 (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (write_pending),
        .address    (ram_address),
        .write_data (ram_write_data3),
        .read_data  (ram_read_data3)
    );

    // Rebuild the three beats of a row
    assign row_data[159:0] = {ram_read_data3[39:0], ram_read_data2[39:0], ram_read_data1[39:0], ram_read_data0[39:0]};
    assign row_data[319:160] = {ram_read_data3[79:40], ram_read_data2[79:40], ram_read_data1[79:40], ram_read_data0[79:40]};
    assign row_data[479:320] = {ram_read_data3[119:80], ram_read_data2[119:80], ram_read_data1[119:80], ram_read_data0[119:80]};

endmodule
