// Codeword dispatcher

module dispatcher (
    input  wire        clk,
    input  wire        reset,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,

    input  wire [3:0]  ch_ready,
    output reg  [3:0]  ch_valid,
    output reg  [63:0] ch_data,

    output wire [15:0] slot_head,
    input  wire [3:0]  slot_pop,
    input  wire        slot_done,
    output reg  [4:0]  slots_used
);

    reg  [3:0] ready_copy;
    reg        streaming;
    reg  [1:0] core;
    reg  [8:0] count;
    reg  [3:0] next_slot;

    wire       start_ok;
    wire [1:0] first_core;
    wire [1:0] target;
    wire       take;
    wire       start;
    wire [3:0] push;
    wire [4:0] slots_started;

    // Lowest-numbered ready core
    assign first_core = ready_copy[0] ? 2'd0 : (ready_copy[1] ? 2'd1 : (ready_copy[2] ? 2'd2 : 2'd3));
    assign start_ok = ~streaming & (|ready_copy) & ~slots_used[4];

    // Accept a message for the chosen core
    assign in_ready = streaming ? ready_copy[core] : start_ok;
    assign take = in_valid & in_ready;
    assign target = streaming ? core : first_core;
    assign start = take & ~streaming;
    assign slots_started = slots_used + {4'd0, start};

    always @(posedge clk) begin
        if (reset) begin
            ready_copy <= 4'd0;
            ch_valid <= 4'd0;
            streaming <= 1'b0;
            core <= 2'd0;
            count <= 9'd0;
            next_slot <= 4'd0;
            slots_used <= 5'd0;
        end else begin
            ready_copy <= ch_ready;
            ch_valid <= {4{take}} & (4'd1 << target);
            if (start) begin
                streaming <= 1'b1;
                core <= first_core;
                next_slot <= next_slot + 4'd1;
            end
            if (take) begin
                count <= count + 9'd1;
            end
            if (take & (count == 9'd511)) begin
                streaming <= 1'b0;
            end
            // The slot release comes late from out_ready, so it only selects
            slots_used <= slot_done ? slots_started - 5'd1 : slots_started;
        end
    end

    // The link data is only read with ch_valid
    always @(posedge clk) begin
        ch_data <= in_data;
    end

    // Reorder slots of each core, oldest first
    assign push = {4{start}} & (4'd1 << first_core);

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_core
            reg [3:0] entry0;
            reg [3:0] entry1;
            reg       write_pointer;
            reg       read_pointer;

            always @(posedge clk) begin
                if (reset) begin
                    write_pointer <= 1'b0;
                    read_pointer <= 1'b0;
                end else begin
                    if (push[index]) begin
                        write_pointer <= ~write_pointer;
                    end
                    if (slot_pop[index]) begin
                        read_pointer <= ~read_pointer;
                    end
                end
            end

            always @(posedge clk) begin
                if (push[index] & ~write_pointer) begin
                    entry0 <= next_slot;
                end
                if (push[index] & write_pointer) begin
                    entry1 <= next_slot;
                end
            end

            assign slot_head[4 * index +: 4] = read_pointer ? entry1 : entry0;
        end
    endgenerate

endmodule
