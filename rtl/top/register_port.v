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

    reg         pin_request;
    reg         pin_we;
    reg  [15:0] pin_address;
    reg  [31:0] pin_write_data;

    wire        acknowledge_sync;
    wire        take;
    wire        answer;

    // Register the master's fields at the pins.
    // These flops load every cycle and have no reset, so that no port meets
    // logic first. The master holds reg_req low through its own reset, and
    // the port takes nothing during reset_reg.
    always @(posedge clk) begin
        pin_request <= reg_req;
        pin_we <= reg_we;
        pin_address <= reg_addr;
        pin_write_data <= reg_wdata;
    end

    sync_cell u_sync_acknowledge (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // Take a request only once the decoder side is idle again
    assign take = ~reset & pin_request & ~reg_ack & ~request & ~acknowledge_sync;
    assign answer = request & acknowledge_sync & ~reg_ack;

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (take) begin
                request <= 1'b1;
            end else if (reg_ack & ~pin_request) begin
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
            we <= pin_we;
            address <= pin_address;
            write_data <= pin_write_data;
        end
    end

    // Read data, held by the decoder side while acknowledge is 1
    always @(posedge clk) begin
        if (answer) begin
            reg_rdata <= read_data;
        end
    end

endmodule
