// Register file

module register_file (
    input  wire         clk,
    input  wire         reset,

    input  wire         request,
    input  wire         we,
    input  wire [15:0]  address,
    input  wire [31:0]  write_data,
    output reg          acknowledge,
    output reg  [31:0]  read_data,

    input  wire [3:0]   queued,
    input  wire [4:0]   slots_used,

    output reg  [3:0]   cfg_req,
    output reg          cfg_we,
    output reg  [9:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_ack,
    input  wire [127:0] cfg_rdata
);

    localparam [31:0] IDENTITY = 32'h4C445043;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] CORE_WAIT = 2'd1;
    localparam [1:0] CORE_RELEASE = 2'd2;

    reg  [1:0]  state;
    reg  [1:0]  core;
    reg  [31:0] scratch;
    reg  [5:0]  hold_off;

    wire        request_sync;
    wire        start;
    wire        finish;
    wire [3:0]  target;
    wire        core_hit;
    wire [1:0]  target_core;
    reg  [31:0] top_value;
    wire        core_ack;
    wire [31:0] core_rdata;

    sync_cell u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // Wait after each reset.
    // At power-up the register side's request is undefined until its own
    // reset has acted, about three clk_reg cycles after rst_reg_n falls. A
    // request is therefore taken only 47 cycles after the decoder reset, so
    // that a short decoder reset performs no access from that value. The 47
    // cycles cover three clk_reg cycles, one missed edge of the register
    // reset's synchronizer and the two request synchronizer stages.
    always @(posedge clk) begin
        if (reset) begin
            hold_off <= 6'd47;
        end else if (hold_off != 6'd0) begin
            hold_off <= hold_off - 6'd1;
        end
    end

    // Decode the held address
    assign start = ~reset & (hold_off == 6'd0) & (state == IDLE) & request_sync & ~acknowledge;
    assign target = address[15:12];
    assign core_hit = (target >= 4'd1) & (target <= 4'd4) & (address[11:10] == 2'b00);
    assign target_core = target[1:0] - 2'd1;

    always @(*) begin
        case (address)
            16'h0000: top_value = IDENTITY;
            16'h0001: top_value = {23'd0, slots_used, queued};
            16'h0002: top_value = scratch;
            default: top_value = 32'd0;
        endcase
    end

    assign core_ack = cfg_ack[core];
    assign core_rdata = cfg_rdata[32 * core +: 32];

    // Access sequence
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            cfg_req <= 4'd0;
            core <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start & core_hit) begin
                        cfg_req <= 4'd1 << target_core;
                        core <= target_core;
                        state <= CORE_WAIT;
                    end
                end
                CORE_WAIT: begin
                    if (core_ack) begin
                        cfg_req <= 4'd0;
                        state <= CORE_RELEASE;
                    end
                end
                default: begin
                    if (~core_ack) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Acknowledge.
    // It rises only with the synchronized request and falls in the cycle
    // after that request is seen low, whatever the state, and a reset leaves
    // it alone otherwise. A reset that dropped it while the request was up
    // would let the same request be performed a second time, and the port
    // could take that acknowledge for its next request.
    assign finish = (start & ~core_hit) | ((state == CORE_RELEASE) & ~core_ack);

    always @(posedge clk) begin
        if (~request_sync) begin
            acknowledge <= 1'b0;
        end else if (~reset & finish) begin
            acknowledge <= 1'b1;
        end
    end

    // Core fields, taken once at the start
    always @(posedge clk) begin
        if (start & core_hit) begin
            cfg_we <= we;
            cfg_addr <= address[9:0];
            cfg_wdata <= write_data;
        end
    end

    // Held read data, 0 for a write
    always @(posedge clk) begin
        if (start & ~core_hit) begin
            read_data <= we ? 32'd0 : top_value;
        end
        if ((state == CORE_WAIT) & core_ack) begin
            read_data <= cfg_we ? 32'd0 : core_rdata;
        end
    end

    // Scratch register
    always @(posedge clk) begin
        if (reset) begin
            scratch <= 32'd0;
        end else if (start & we & (address == 16'h0002)) begin
            scratch <= write_data;
        end
    end

endmodule
