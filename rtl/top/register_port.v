// Register port

module register_port (
    input  wire        clk,
    input  wire        reset,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         request,
    output reg         we,
    output reg  [15:0] address,
    output reg  [31:0] write_data,
    input  wire        acknowledge,
    input  wire [31:0] read_data
);

    wire acknowledge_sync;
    wire take;
    wire answer;

    sync_cell u_sync_acknowledge (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // Take a request only once the decoder side is idle again
    assign take = ~reset & reg_req & ~reg_ack & ~request & ~acknowledge_sync;
    assign answer = request & acknowledge_sync & ~reg_ack;

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (take) begin
                request <= 1'b1;
            end else if (reg_ack & ~reg_req) begin
                request <= 1'b0;
            end
            if (answer) begin
                reg_ack <= 1'b1;
            end else if (~acknowledge_sync) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // Held fields, read by the decoder side while request is 1
    always @(posedge clk) begin
        if (take) begin
            we <= reg_we;
            address <= reg_addr;
            write_data <= reg_wdata;
        end
    end

    // Read data, held by the decoder side while acknowledge is 1
    always @(posedge clk) begin
        if (answer) begin
            reg_rdata <= read_data;
        end
    end

endmodule
