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
    localparam [1:0] DONE = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  core;
    reg  [31:0] scratch;

    wire        request_sync;
    wire        start;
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

    // Decode the held address
    assign start = ~reset & (state == IDLE) & request_sync & ~acknowledge;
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

    // Access sequence.
    // An acknowledge that is up keeps up through a reset until the request
    // falls. Dropping it early would let the same request be performed again
    // after the reset, and the port could take that second acknowledge for
    // its next request.
    always @(posedge clk) begin
        if (reset) begin
            state <= (acknowledge & request_sync) ? DONE : IDLE;
            acknowledge <= acknowledge & request_sync;
            cfg_req <= 4'd0;
            core <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start & core_hit) begin
                        cfg_req <= 4'd1 << target_core;
                        core <= target_core;
                        state <= CORE_WAIT;
                    end else if (start) begin
                        acknowledge <= 1'b1;
                        state <= DONE;
                    end
                end
                CORE_WAIT: begin
                    if (core_ack) begin
                        cfg_req <= 4'd0;
                        state <= CORE_RELEASE;
                    end
                end
                CORE_RELEASE: begin
                    if (~core_ack) begin
                        acknowledge <= 1'b1;
                        state <= DONE;
                    end
                end
                default: begin
                    if (~request_sync) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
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
