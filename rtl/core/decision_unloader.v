// Decision unloader
module decision_unloader (
    input  wire         clk,
    input  wire         reset,

    // Region handshake with the sequencer
    input  wire         unload_pending,
    input  wire         unload_region,
    input  wire         unload_fail,
    output wire         unload_end,
    output wire         idle,

    // Bank access, banks 0 to 3
    output reg          unload_request,
    output wire [7:0]   unload_word,
    input  wire         unload_grant,
    input  wire [15:0]  read_symbols,

    // Decoded word link
    output reg          hd_valid,
    output reg  [63:0]  hd_data,
    output reg          hd_last,
    output reg          hd_fail,
    input  wire         hd_ready
);

    reg        ready_copy;
    reg        active;
    reg        region;
    reg        fail;
    reg [3:0]  word;
    reg [1:0]  part;
    reg        grant_1;
    reg        grant_2;
    reg [1:0]  arrived;
    reg [63:0] assembly;
    reg        complete;

    wire send;

    assign send = complete & ready_copy;
    assign unload_end = send & (word == 4'd15);
    assign unload_word = {region, region, word, part};
    assign idle = ~active & ~hd_valid;

    // Registered ready
    always @(posedge clk) begin
        if (reset) begin
            ready_copy <= 1'b0;
        end else begin
            ready_copy <= hd_ready;
        end
    end

    // Reads of each word, four per word
    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            unload_request <= 1'b0;
            word <= 4'd0;
            part <= 2'd0;
        end else if (~active & unload_pending) begin
            active <= 1'b1;
            unload_request <= 1'b1;
            word <= 4'd0;
            part <= 2'd0;
        end else begin
            if (unload_grant) begin
                part <= part + 2'd1;
                if (part == 2'd3) begin
                    unload_request <= 1'b0;
                end
            end
            if (send) begin
                word <= word + 4'd1;
                if (word == 4'd15) begin
                    active <= 1'b0;
                end else begin
                    unload_request <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (~active & unload_pending) begin
            region <= unload_region;
            fail <= unload_fail;
        end
    end

    // Read data, two cycles after the grant
    always @(posedge clk) begin
        if (reset) begin
            grant_1 <= 1'b0;
            grant_2 <= 1'b0;
            arrived <= 2'd0;
            complete <= 1'b0;
        end else begin
            grant_1 <= unload_grant;
            grant_2 <= grant_1;
            if (grant_2) begin
                arrived <= arrived + 2'd1;
            end
            if (grant_2 & (arrived == 2'd3)) begin
                complete <= 1'b1;
            end else if (send) begin
                complete <= 1'b0;
            end
        end
    end

    // Shift each read in from the top, so the first read ends in the low bits
    always @(posedge clk) begin
        if (grant_2) begin
            assembly <= {read_symbols, assembly[63:16]};
        end
    end

    // Output registers
    always @(posedge clk) begin
        if (reset) begin
            hd_valid <= 1'b0;
            hd_last <= 1'b0;
            hd_fail <= 1'b0;
        end else begin
            hd_valid <= send;
            hd_last <= send & (word == 4'd15);
            hd_fail <= send & (word == 4'd15) & fail;
        end
    end

    always @(posedge clk) begin
        hd_data <= assembly;
    end

endmodule
