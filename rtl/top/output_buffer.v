// Output buffer

module output_buffer #(
    parameter WINDOW = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   hd_valid,
    output reg  [3:0]   hd_ready,
    input  wire [255:0] hd_data,
    input  wire [3:0]   hd_last,
    input  wire [3:0]   hd_fail,

    input  wire [15:0]  slot_head,
    output wire [3:0]   slot_pop,
    output wire         slot_done,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [63:0]  out_data,
    output reg          out_last,
    output reg          out_fail
);

    // Low four bits of a loop index
    /* verilator lint_off UNUSEDSIGNAL */
    function [3:0] nibble;
        input integer value;
        begin
            nibble = value[3:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [1:0]   turn;
    reg  [15:0]  complete;
    reg  [15:0]  failed;
    reg  [3:0]   send_slot;
    reg  [3:0]   send_word;
    reg          read_busy;
    reg          read_last;
    reg          read_fail;

    wire [3:0]   waiting;
    wire [3:0]   head_last;
    wire [263:0] heads;
    wire [15:0]  word_counts;
    wire         read_issue;
    wire [1:0]   turn1;
    wire [1:0]   turn2;
    wire [1:0]   turn3;
    wire [1:0]   granted;
    wire         write;
    reg          staged;
    reg  [63:0]  staged_data;
    reg  [7:0]   staged_address;
    wire [3:0]   grant;
    wire [63:0]  write_data;
    wire [3:0]   write_slot;
    wire [7:0]   write_address;
    wire [7:0]   ram_address;
    wire [63:0]  ram_read_data;
    wire         take;

    // Round robin over the waiting cores.
    // Writes take the port first, so the grant depends on registers alone,
    // and a read waits only while the cores unload. A slot is marked complete
    // when its last word is staged, and the staged write holds off any read
    // in the cycle it lands.
    assign turn1 = turn + 2'd1;
    assign turn2 = turn + 2'd2;
    assign turn3 = turn + 2'd3;
    assign granted = waiting[turn] ? turn : (waiting[turn1] ? turn1 : (waiting[turn2] ? turn2 : turn3));
    assign write = |waiting;
    assign grant = {4{write}} & (4'd1 << granted);

    // Read the next word of the oldest complete slot
    assign read_issue = complete[send_slot] & ~out_valid & ~read_busy & ~staged;

    always @(posedge clk) begin
        if (reset) begin
            turn <= 2'd0;
        end else if (write) begin
            turn <= granted + 2'd1;
        end
    end

    // Link side of each core
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_core
            reg  [65:0]       entry0;
            reg  [65:0]       entry1;
            reg               write_pointer;
            reg               read_pointer;
            reg  [1:0]        fill;
            reg  [1:0]        permits;
            reg  [WINDOW-1:0] history;
            reg  [3:0]        word;
            wire              push;
            wire              pop;
            wire [1:0]        fill_pushed;
            wire [1:0]        fill_next;
            wire [1:0]        permits_kept;
            wire              ready_next;
            wire              entry_clock0;
            wire              entry_clock1;

            assign push = hd_valid[index];
            assign pop = grant[index];
            assign fill_pushed = fill + {1'b0, push};
            assign fill_next = fill_pushed - {1'b0, pop};

            // Raise ready only while the words held and those permitted in
            // the last WINDOW cycles leave room for one more. A word still
            // counts as permitted after it arrives, so the two-word FIFO
            // holds for any link delay below WINDOW cycles. A word leaving in
            // this cycle still counts, which keeps the grant off this path.
            assign permits_kept = permits - {1'b0, history[WINDOW-1]};
            assign ready_next = ({1'b0, fill_pushed} + {1'b0, permits_kept}) < 3'd2;

            always @(posedge clk) begin
                if (reset) begin
                    fill <= 2'd0;
                    permits <= 2'd0;
                    history <= {WINDOW{1'b0}};
                    hd_ready[index] <= 1'b0;
                    write_pointer <= 1'b0;
                    read_pointer <= 1'b0;
                    word <= 4'd0;
                end else begin
                    fill <= fill_next;
                    permits <= permits_kept + {1'b0, ready_next};
                    history <= {history[WINDOW-2:0], ready_next};
                    hd_ready[index] <= ready_next;
                    if (push) begin
                        write_pointer <= ~write_pointer;
                    end
                    if (pop) begin
                        read_pointer <= ~read_pointer;
                        word <= head_last[index] ? 4'd0 : word + 4'd1;
                    end
                end
            end

            // FIFO entries
            clock_gate u_gate_entry0 (
                .clk         (clk),
                .enable      ((push & ~write_pointer) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clock0)
            );

            clock_gate u_gate_entry1 (
                .clk         (clk),
                .enable      ((push & write_pointer) | reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clock1)
            );

            always @(posedge entry_clock0) begin
                entry0 <= {hd_fail[index], hd_last[index], hd_data[64 * index +: 64]};
            end

            always @(posedge entry_clock1) begin
                entry1 <= {hd_fail[index], hd_last[index], hd_data[64 * index +: 64]};
            end

            assign heads[66 * index +: 66] = read_pointer ? entry1 : entry0;
            assign head_last[index] = heads[66 * index + 64];
            assign waiting[index] = fill != 2'd0;
            assign word_counts[4 * index +: 4] = word;
        end
    endgenerate

    // Write the granted word at 16 slot + word
    assign write_data = heads[66 * granted +: 64];
    assign write_slot = slot_head[4 * granted +: 4];
    assign write_address = {write_slot, word_counts[4 * granted +: 4]};
    assign slot_pop = grant & head_last;

    // Stage the write, then drive the SRAM from registers
    always @(posedge clk) begin
        if (reset) begin
            staged <= 1'b0;
        end else begin
            staged <= write;
        end
    end

    always @(posedge clk) begin
        if (write) begin
            staged_data <= write_data;
            staged_address <= write_address;
        end
    end

    assign ram_address = staged ? staged_address : {send_slot, send_word};

    bank_sram u_ram (
        .clk        (clk),
        .enable     (read_issue | staged),
        .write      (staged),
        .address    (ram_address),
        .write_data (staged_data),
        .read_data  (ram_read_data)
    );

    // Slot flags, set by each core's last word
    assign take = out_valid & out_ready;
    assign slot_done = take & out_last;

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : gen_slot
            localparam [3:0] SLOT = nibble(slot);
            wire [3:0] ending;
            wire [3:0] fails;
            for (index = 0; index < 4; index = index + 1) begin : gen_ending
                assign ending[index] = slot_pop[index] & (slot_head[4 * index +: 4] == SLOT);
                assign fails[index] = ending[index] & heads[66 * index + 65];
            end

            always @(posedge clk) begin
                if (reset) begin
                    complete[slot] <= 1'b0;
                end else if (|ending) begin
                    complete[slot] <= 1'b1;
                end else if (slot_done & (send_slot == SLOT)) begin
                    complete[slot] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (|ending) begin
                    failed[slot] <= |fails;
                end
            end
        end
    endgenerate

    // Send the slots in order
    always @(posedge clk) begin
        if (reset) begin
            send_slot <= 4'd0;
            send_word <= 4'd0;
            read_busy <= 1'b0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_fail <= 1'b0;
        end else begin
            read_busy <= read_issue;
            if (read_issue) begin
                send_word <= send_word + 4'd1;
            end
            if (slot_done) begin
                send_slot <= send_slot + 4'd1;
            end
            if (read_busy) begin
                out_valid <= 1'b1;
                out_last <= read_last;
                out_fail <= read_last & read_fail;
            end else if (take) begin
                out_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_last <= send_word == 4'd15;
            read_fail <= failed[send_slot];
        end
        if (read_busy) begin
            out_data <= ram_read_data;
        end
    end

endmodule
