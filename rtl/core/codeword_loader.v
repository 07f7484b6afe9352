// Codeword loader
module codeword_loader (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Channel message link
    input  wire         ch_valid,
    input  wire [63:0]  ch_data,
    output reg          ch_ready,

    // Control
    input  wire         enable,
    input  wire         region_free,
    input  wire         region,
    output wire         load_begin,
    output reg          load_end,
    output reg          load_region,
    output wire         idle,

    // Bank access
    output reg          load_request,
    output wire [7:0]   load_word,
    output wire [511:0] load_data,
    input  wire         load_grant
);

    // Pin registers
    reg        message_valid;
    reg [63:0] message;

    always @(posedge clk) begin
        if (reset) begin
            message_valid <= 1'b0;
        end else begin
            message_valid <= ch_valid;
        end
    end

    always @(posedge clk) begin
        message <= ch_data;
    end

    // Codeword position
    reg [8:0] message_count;
    reg [3:0] gathered;
    reg [5:0] gather_index;

    wire [3:0] gathered_next;

    assign gathered_next = (load_grant ? 4'd0 : gathered) + {3'd0, message_valid};
    assign load_begin = message_valid & (message_count == 9'd0);

    always @(posedge clk) begin
        if (reset) begin
            message_count <= 9'd0;
            gathered <= 4'd0;
            gather_index <= 6'd0;
            load_request <= 1'b0;
            load_end <= 1'b0;
            load_region <= 1'b0;
        end else begin
            load_end <= load_grant & (gather_index == 6'd63);
            message_count <= message_count + {8'd0, message_valid};
            gathered <= gathered_next;
            gather_index <= gather_index + {5'd0, load_grant};
            load_request <= gathered_next == 4'd8;
            if (load_begin) begin
                load_region <= region;
            end
        end
    end

    // Gather buffer, one gated slot per bank
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_slot
            localparam [2:0] INDEX = bank;

            wire       slot_clk;
            reg [63:0] slot;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((message_valid & (gathered[2:0] == INDEX)) | reset),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot <= message;
            end

            assign load_data[64 * bank +: 64] = slot;
        end
    endgenerate

    assign load_word = {load_region, load_region, gather_index};

    // Ready for the link. A sender may still use each of the last three ready cycles, so those count as
    // messages in flight. Past the end of a codeword a message may start a new one, so ready then also
    // needs the enable and a free region.
    reg        permit_1;
    reg        permit_2;
    wire [2:0] in_flight;
    wire [9:0] seen;
    wire       room;
    wire       boundary;

    assign in_flight = {2'd0, ch_ready} + {2'd0, permit_1} + {2'd0, permit_2};
    assign seen = {1'b0, message_count} + {9'd0, message_valid};
    assign room = ({1'b0, gathered_next} + {2'd0, in_flight}) < 5'd8;
    assign boundary = (seen == 10'd0) | ((seen + {7'd0, in_flight}) >= 10'd512);

    always @(posedge clk) begin
        if (reset) begin
            ch_ready <= 1'b0;
            permit_1 <= 1'b0;
            permit_2 <= 1'b0;
        end else begin
            ch_ready <= room & (~boundary | (enable & region_free));
            permit_1 <= ch_ready;
            permit_2 <= permit_1;
        end
    end

    // After the enable falls, a codeword can still start on a recent ready
    assign idle = (message_count == 9'd0) & ~message_valid & (gathered == 4'd0) & (enable | ~(ch_ready | permit_1 | permit_2));

endmodule
