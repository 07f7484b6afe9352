// Bank arbitration and spill registers
module spill_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Read command from the sequencer
    input  wire         read_valid,
    input  wire [63:0]  read_address,

    // Write from the write shifter
    input  wire         write_valid,
    input  wire [63:0]  write_address,
    input  wire [511:0] write_data,
    input  wire         write_next,

    // Unloader and loader
    input  wire         unload_request,
    input  wire [7:0]   unload_word,
    input  wire         load_request,
    input  wire [7:0]   load_word,
    input  wire [511:0] load_data,
    output wire         unload_grant,
    output wire         load_grant,

    // Read path and flow control
    output wire [511:0] read_data,
    output wire         spill_block,
    output wire         spill_empty,

    // Bank pins
    output wire [7:0]   bank_enable,
    output wire [7:0]   bank_write,
    output wire [63:0]  bank_word,
    output wire [511:0] bank_write_data,
    input  wire [511:0] bank_read_data
);

    // Every read and every write covers all eight banks, and the unloader and loader only take cycles
    // with empty spill registers, so one occupancy serves every bank.
    reg first_full;
    reg second_full;

    // Free cycle for the unloader and loader
    wire free_cycle;

    assign free_cycle = ~read_valid & ~first_full & ~write_valid;
    assign unload_grant = free_cycle & unload_request;
    assign load_grant = free_cycle & ~unload_request & load_request;

    // Occupancy of the next cycle
    wire first_next;
    wire second_next;

    assign first_next = read_valid ? (first_full | write_valid) : (first_full & (second_full | write_valid));
    assign second_next = read_valid ? (second_full | (first_full & write_valid)) : (second_full & write_valid);

    always @(posedge clk) begin
        if (reset) begin
            first_full <= 1'b0;
            second_full <= 1'b0;
        end else begin
            first_full <= first_next;
            second_full <= second_next;
        end
    end

    assign spill_block = write_next & second_next;
    assign spill_empty = ~first_full;

    // Spill register loads
    wire first_load;
    wire first_from_second;
    wire second_load;

    assign first_load = (read_valid & write_valid & ~first_full) | (~read_valid & first_full & ~second_full & write_valid) | (~read_valid & second_full);
    assign first_from_second = ~read_valid & second_full;
    assign second_load = (read_valid & write_valid & first_full & ~second_full) | (~read_valid & second_full & write_valid);

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire        first_clk;
            wire        second_clk;
            reg  [7:0]  first_address;
            reg  [63:0] first_data;
            reg  [7:0]  second_address;
            reg  [63:0] second_data;
            reg         first_hit;
            reg         second_hit;
            reg  [63:0] data;
            wire [7:0]  local_read_address;
            wire [7:0]  local_write_address;
            wire [63:0] local_write_data;
            wire        local_unload;
            reg         local_first_full;
            wire        local_take_spill;
            wire        local_take_write;

            assign local_read_address = read_address[8 * bank +: 8];
            assign local_write_address = write_address[8 * bank +: 8];
            assign local_write_data = write_data[64 * bank +: 64];

            // Spill registers, oldest first
            clock_gate u_first_gate (
                .clk         (clk),
                .enable      (first_load | reset),
                .test_enable (scan_en),
                .gated_clk   (first_clk)
            );

            clock_gate u_second_gate (
                .clk         (clk),
                .enable      (second_load | reset),
                .test_enable (scan_en),
                .gated_clk   (second_clk)
            );

            always @(posedge first_clk) begin
                first_address <= first_from_second ? second_address : local_write_address;
                first_data <= first_from_second ? second_data : local_write_data;
            end

            always @(posedge second_clk) begin
                second_address <= local_write_address;
                second_data <= local_write_data;
            end

            // Bypass a read of a spilled address, newest first
            always @(posedge clk) begin
                first_hit <= first_full & (first_address == local_read_address);
                second_hit <= second_full & (second_address == local_read_address);
            end

            // A read cycle neither drains nor overwrites a full spill register, so the one that hit still
            // holds its data in the cycle after.
            always @(posedge clk) begin
                if (second_hit) begin
                    data <= second_data;
                end else if (first_hit) begin
                    data <= first_data;
                end else begin
                    data <= bank_read_data[64 * bank +: 64];
                end
            end

            assign read_data[64 * bank +: 64] = data;

            // Pins, by priority: read, oldest spill, arriving write, unloader, loader. Each bank keeps its
            // own copy of the occupancy to cut the fan-out of the collision check at the pins.
            always @(posedge clk) begin
                if (reset) begin
                    local_first_full <= 1'b0;
                end else begin
                    local_first_full <= first_next;
                end
            end

            assign local_take_spill = ~read_valid & local_first_full;
            assign local_take_write = ~read_valid & ~local_first_full & write_valid;

            if (bank < 4) begin : g_lower
                assign local_unload = unload_grant;
            end else begin : g_upper
                assign local_unload = 1'b0;
            end

            assign bank_enable[bank] = read_valid | local_first_full | write_valid | local_unload | load_grant;
            assign bank_write[bank] = local_take_spill | local_take_write | load_grant;
            assign bank_word[8 * bank +: 8] = ({8{read_valid}} & local_read_address)
                                            | ({8{local_take_spill}} & first_address)
                                            | ({8{local_take_write}} & local_write_address)
                                            | ({8{local_unload}} & unload_word)
                                            | ({8{load_grant}} & load_word[7:0]);
            assign bank_write_data[64 * bank +: 64] = ({64{local_take_spill}} & first_data)
                                                    | ({64{local_take_write}} & local_write_data)
                                                    | ({64{load_grant}} & load_data[64 * bank +: 64]);
        end
    endgenerate

endmodule
