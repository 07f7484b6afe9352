// Core registers
module core_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Configuration port
    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire [9:0]   cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          cfg_ack,
    output reg  [31:0]  cfg_rdata,

    // Core status
    input  wire         idle,
    input  wire         iteration_strobe,
    input  wire [15:0]  iteration_cycles,
    input  wire         decode_done,
    input  wire         decode_fail,

    // Settings
    output reg          enable,
    output reg          early_stop,
    output wire [3:0]   max_iterations,
    output wire [3:0]   gap,
    output wire [223:0] schedule_table
);

    localparam [9:0] ENABLE = 10'h000;
    localparam [9:0] MODE = 10'h001;
    localparam [9:0] STATUS = 10'h002;
    localparam [9:0] CLEAR = 10'h003;
    localparam [9:0] ITER_CYCLES = 10'h004;
    localparam [9:0] DECODED = 10'h005;

    // Pin registers
    reg        request;
    reg        write;
    reg [9:0]  address;
    reg [13:0] data;

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    always @(posedge clk) begin
        write <= cfg_we;
        address <= cfg_addr;
        data <= cfg_wdata[13:0];
    end

    // Access decode
    wire access;
    wire locked;
    wire table_access;
    wire mode_write;
    wire table_write;
    wire refuse;

    assign access = request & ~cfg_ack;
    assign locked = enable | ~idle;
    assign table_access = address[9:4] == 6'h01;
    assign mode_write = access & write & (address == MODE);
    assign table_write = access & write & table_access;
    assign refuse = (mode_write | table_write) & locked;

    // Handshake
    always @(posedge clk) begin
        if (reset) begin
            cfg_ack <= 1'b0;
        end else if (access) begin
            cfg_ack <= 1'b1;
        end else if (~request) begin
            cfg_ack <= 1'b0;
        end
    end

    // Enable and refused flag
    reg refused;

    always @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            refused <= 1'b0;
        end else begin
            if (access & write & (address == ENABLE)) begin
                enable <= data[0] & ~refused;
            end
            if (refuse) begin
                refused <= 1'b1;
            end else if (access & write & (address == CLEAR) & data[1]) begin
                refused <= 1'b0;
            end
        end
    end

    // Mode
    reg [3:0] iteration_limit;
    reg [3:0] group_gap;

    always @(posedge clk) begin
        if (reset) begin
            early_stop <= 1'b0;
            iteration_limit <= 4'd8;
            group_gap <= 4'd5;
        end else if (mode_write & ~locked) begin
            early_stop <= data[0];
            iteration_limit <= data[7:4];
            group_gap <= data[11:8];
        end
    end

    assign max_iterations = (iteration_limit == 4'd0) ? 4'd1 : iteration_limit;
    assign gap = (group_gap < 4'd3) ? 4'd3 : group_gap;

    // Schedule table, one gated entry each. The table must survive the decoder reset, so an entry
    // takes back its own value while the reset holds its gate open.
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            localparam [3:0] INDEX = entry;

            wire       entry_clk;
            reg [13:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((table_write & ~locked & (address[3:0] == INDEX)) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= reset ? value : data[13:0];
            end

            assign schedule_table[14 * entry +: 14] = value;
        end
    endgenerate

    // Longest iteration
    reg [15:0] longest;

    always @(posedge clk) begin
        if (reset) begin
            longest <= 16'd0;
        end else if (access & write & (address == ITER_CYCLES)) begin
            longest <= 16'd0;
        end else if (iteration_strobe & (iteration_cycles > longest)) begin
            longest <= iteration_cycles;
        end
    end

    // Decoded and failed codewords
    reg [15:0] decoded;
    reg [15:0] failed;

    always @(posedge clk) begin
        if (reset) begin
            decoded <= 16'd0;
            failed <= 16'd0;
        end else if (decode_done) begin
            decoded <= decoded + 16'd1;
            failed <= failed + {15'd0, decode_fail};
        end
    end

    // Read data
    reg [31:0] read_value;

    always @(*) begin
        case (address)
            ENABLE: read_value = {31'd0, enable};
            MODE: read_value = {20'd0, group_gap, iteration_limit, 3'd0, early_stop};
            STATUS: read_value = {29'd0, enable, refused, idle};
            ITER_CYCLES: read_value = {16'd0, longest};
            DECODED: read_value = {failed, decoded};
            default: read_value = table_access ? {18'd0, schedule_table[14 * address[3:0] +: 14]} : 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (access) begin
            cfg_rdata <= read_value;
        end
    end

endmodule
