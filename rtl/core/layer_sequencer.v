// Layer sequencer
module layer_sequencer (
    input  wire         clk,
    input  wire         reset,

    // Configuration
    input  wire         early_stop,
    input  wire [3:0]   max_iterations,
    input  wire [3:0]   gap,
    input  wire [223:0] schedule_table,

    // Flow control
    input  wire         spill_block,
    input  wire         write_next,

    // Write at the bank arbitration, kept or dropped (write_passed), and the drop of the next write
    input  wire         write_valid,
    input  wire         write_passed,
    input  wire [2:0]   write_column,
    input  wire         write_last,
    input  wire         write_changed,
    input  wire         write_syndrome_ok,
    output wire         write_drop,

    // Read command
    output reg          read_valid,
    output reg  [63:0]  read_address,
    output reg          read_half,
    output reg  [1:0]   read_rotate,
    output reg  [1:0]   read_slot,
    output reg  [3:0]   read_coefficient,
    output reg          read_first,

    // Oldest write tag
    output wire [2:0]   tag_column,
    output wire [5:0]   tag_base,
    output wire [7:0]   tag_check_word,
    output wire         tag_region,
    output wire         tag_last,

    // Loader
    input  wire         load_begin,
    input  wire         load_end,
    input  wire         load_end_region,
    output wire         load_region,
    output wire         load_free,

    // Unloader
    input  wire         unload_end,
    output wire         unload_pending,
    output wire         unload_region,
    output wire         unload_fail,

    // Status
    output wire         regions_free,
    output reg          iteration_strobe,
    output reg  [15:0]  iteration_cycles,
    output reg          decode_done,
    output reg          decode_fail
);

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] LOADING = 3'd1;
    localparam [2:0] LOADED = 3'd2;
    localparam [2:0] DECODING = 3'd3;
    localparam [2:0] DONE = 3'd4;

    // Region states
    reg [2:0] region_state_0;
    reg [2:0] region_state_1;
    reg [1:0] region_fail;
    reg       load_pointer;
    reg       decode_pointer;
    reg       unload_pointer;

    wire [2:0] load_state;
    wire [2:0] decode_state;
    wire [2:0] unload_state;

    assign load_state = load_pointer ? region_state_1 : region_state_0;
    assign decode_state = decode_pointer ? region_state_1 : region_state_0;
    assign unload_state = unload_pointer ? region_state_1 : region_state_0;

    assign load_region = load_pointer;
    assign load_free = load_state == FREE;
    assign unload_pending = unload_state == DONE;
    assign unload_region = unload_pointer;
    assign unload_fail = region_fail[unload_pointer];
    assign regions_free = (region_state_0 == FREE) & (region_state_1 == FREE);

    // Decode control
    reg        decoding;
    reg        reading;
    reg [1:0]  layer;
    reg [3:0]  group;
    reg [1:0]  slot;
    reg [3:0]  iteration;
    reg        first_iteration;
    reg        final_iteration;
    reg [3:0]  gap_count;
    reg        gap_clear;

    // Table entry of the next read
    reg [2:0]  entry_column;
    reg [7:0]  entry_select;
    reg [5:0]  base;
    reg [3:0]  entry_coefficient;
    reg        entry_q;

    // Clean layers
    reg        clean_layer;
    reg [2:0]  clean_count;

    // Columns with pending writes of another layer
    wire [7:0] other_pending;

    // A write that leaves its layer clean
    wire       write_clean;

    assign write_clean = write_syndrome_ok & ~write_changed;

    // Write tags
    reg [18:0] tag_memory [0:15];
    reg [3:0]  tag_write_pointer;
    reg [3:0]  tag_read_pointer;
    reg [4:0]  tag_count;

    wire       all_passed;
    wire       count_done;
    wire       count_reached;
    wire       stopped;
    wire       finish;
    wire       issue;
    wire       column_wait;

    // Flags of the pointer, registered to keep the read decision shallow
    reg        start;
    reg        open;
    reg        last_slot;
    reg        boundary;
    reg        first_read;

    // Early stop. Reads go on over a layer boundary while the last writes of the layer pass. The write that
    // completes the fourth clean layer is the last one kept: every later write belongs to a later layer and is
    // dropped, so the banks hold the sequential schedule's state at the stop, and no boundary waits for a
    // layer's writes. Reads end at the first group boundary after the stop, since the lanes give a group's
    // writes only after its last read, and the codeword ends when the dropped writes have left the lanes.
    assign all_passed = (tag_count == 5'd0) & ~write_passed;
    assign count_done = clean_count[2];
    assign count_reached = write_valid & write_last & clean_layer & write_clean & (clean_count == 3'd3);
    assign stopped = early_stop & count_done;
    assign write_drop = early_stop & (count_done | count_reached);
    assign finish = decoding & all_passed & ~reading;

    // Read decision
    assign column_wait = |(entry_select & other_pending);
    assign issue = open & ~column_wait & ~spill_block;

    // State of the next cycle
    wire       stop_reading;
    wire       reading_next;
    wire [3:0] gap_count_next;
    wire       gap_clear_next;
    wire [1:0] slot_next;
    wire [3:0] group_next;
    wire [1:0] layer_next;

    assign stop_reading = issue & boundary & (layer == 2'd3) & final_iteration;
    assign reading_next = start | (reading & ~finish & ~stop_reading & ~(stopped & (slot_next == 2'd0)));
    assign gap_count_next = start ? 4'd0 : (issue & last_slot) ? gap : (gap_count != 4'd0) ? gap_count - 4'd1 : gap_count;
    assign gap_clear_next = start | (~(issue & last_slot) & ((gap_count == 4'd0) ? gap_clear : gap_count == 4'd1));
    assign slot_next = start ? 2'd0 : slot + {1'b0, issue};
    assign group_next = start ? 4'd0 : group + {3'd0, issue & last_slot};
    assign layer_next = start ? 2'd0 : layer + {1'b0, issue & boundary};

    // Schedule counters
    always @(posedge clk) begin
        if (reset) begin
            start <= 1'b0;
            decoding <= 1'b0;
            reading <= 1'b0;
            open <= 1'b0;
            gap_count <= 4'd0;
            gap_clear <= 1'b1;
            layer <= 2'd0;
            group <= 4'd0;
            slot <= 2'd0;
            last_slot <= 1'b0;
            boundary <= 1'b0;
            first_read <= 1'b1;
        end else begin
            start <= ~decoding & ~start & (decode_state == LOADED);
            decoding <= start | (decoding & ~finish);
            reading <= reading_next;
            open <= reading_next & gap_clear_next;
            gap_count <= gap_count_next;
            gap_clear <= gap_clear_next;
            layer <= layer_next;
            group <= group_next;
            slot <= slot_next;
            if (start) begin
                last_slot <= 1'b0;
                boundary <= 1'b0;
                first_read <= 1'b1;
            end else if (issue) begin
                last_slot <= slot == 2'd2;
                boundary <= (slot == 2'd2) & (group == 4'd15);
                first_read <= boundary & (layer == 2'd3);
            end
        end
    end

    always @(posedge clk) begin
        if (reset | start) begin
            iteration <= 4'd0;
            first_iteration <= 1'b1;
            final_iteration <= reset ? 1'b0 : max_iterations == 4'd1;
        end else if (issue & boundary & (layer == 2'd3)) begin
            iteration <= iteration + 4'd1;
            first_iteration <= 1'b0;
            final_iteration <= iteration + 4'd2 == max_iterations;
        end
    end

    // Table index and group of the read after the next, or entry 0 between codewords. They are registered
    // so that the table multiplexer and the base adder start from flops, and the read decision only picks
    // the candidate two reads ahead.
    reg  [3:0] upcoming_index;
    reg  [3:0] upcoming_group;
    wire       group_ahead;
    wire [1:0] layer_ahead;

    assign group_ahead = slot[1];
    assign layer_ahead = layer + {1'b0, group_ahead & (group == 4'd15)};

    always @(posedge clk) begin
        if (reset | finish | stop_reading) begin
            upcoming_index <= 4'd0;
            upcoming_group <= 4'd0;
        end else if (start) begin
            upcoming_index <= 4'd1;
            upcoming_group <= 4'd0;
        end else if (issue) begin
            upcoming_index <= {layer_ahead, slot + 2'd2};
            upcoming_group <= group + {3'd0, group_ahead};
        end
    end

    wire [13:0] upcoming;

    assign upcoming = schedule_table[14 * upcoming_index +: 14];

    always @(posedge clk) begin
        if (issue | ~reading) begin
            entry_column <= upcoming[2:0];
            entry_select <= 8'd1 << upcoming[2:0];
            base <= upcoming[8:3] + {upcoming_group, 2'b00};
            entry_coefficient <= upcoming[12:9];
            entry_q <= upcoming[13];
        end
    end

    // Read command
    wire [7:0]  check_word;
    wire [63:0] address;

    assign check_word = {layer[1], ~layer[1], layer[0], entry_q, group};

    bank_address u_address (
        .column     (entry_column),
        .base       (base),
        .check_word (check_word),
        .region     (decode_pointer),
        .address    (address)
    );

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always @(posedge clk) begin
        read_address <= address;
        read_half <= entry_column[0];
        read_rotate <= base[1:0];
        read_slot <= slot;
        read_coefficient <= entry_coefficient;
        read_first <= first_iteration;
    end

    // Clean count over the codeword, from the kept writes
    always @(posedge clk) begin
        if (reset | start) begin
            clean_layer <= 1'b1;
            clean_count <= 3'd0;
        end else if (write_valid) begin
            if (write_last) begin
                clean_layer <= 1'b1;
                if (clean_layer & write_clean) begin
                    clean_count <= count_done ? 3'd4 : clean_count + 3'd1;
                end else begin
                    clean_count <= 3'd0;
                end
            end else begin
                clean_layer <= clean_layer & write_clean;
            end
        end
    end

    // Pending writes per column with the layer that issued them
    wire advance;

    assign advance = issue & boundary;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_column
            localparam [2:0] INDEX = column;

            reg  [4:0] count;
            reg  [1:0] owner;
            reg        waiting;
            wire       raise;
            wire       lower;
            wire [4:0] remaining;
            wire       held;

            assign raise = issue & entry_select[column];
            assign lower = write_passed & (write_column == INDEX);
            assign remaining = count - {4'd0, lower};

            // Resolve the read decision last, since it is the latest input. A read of the column makes its
            // writes foreign only when it is the last read of the layer.
            assign held = raise ? boundary : (remaining != 5'd0) & (owner != (advance ? layer + 2'd1 : layer));

            always @(posedge clk) begin
                if (reset) begin
                    count <= 5'd0;
                    owner <= 2'd0;
                    waiting <= 1'b0;
                end else begin
                    count <= remaining + {4'd0, raise};
                    if (raise) begin
                        owner <= layer;
                    end
                    waiting <= held;
                end
            end

            assign other_pending[column] = waiting;
        end
    endgenerate

    // Write tag FIFO. At most 14 reads are in flight, so the entry under the write pointer is always free.
    // It is written in every cycle and only the pointer waits for the read decision, which keeps the
    // decision off the enables of the tag memory.
    always @(posedge clk) begin
        tag_memory[tag_write_pointer] <= {entry_column, base, check_word, decode_pointer, boundary};
    end

    always @(posedge clk) begin
        if (reset) begin
            tag_write_pointer <= 4'd0;
            tag_read_pointer <= 4'd0;
            tag_count <= 5'd0;
        end else begin
            tag_write_pointer <= tag_write_pointer + {3'd0, issue};
            tag_read_pointer <= tag_read_pointer + {3'd0, write_next};
            tag_count <= tag_count + {4'd0, issue} - {4'd0, write_next};
        end
    end

    wire [18:0] head;

    assign head = tag_memory[tag_read_pointer];
    assign tag_column = head[18:16];
    assign tag_base = head[15:10];
    assign tag_check_word = head[9:2];
    assign tag_region = head[1];
    assign tag_last = head[0];

    // Region state changes
    always @(posedge clk) begin
        if (reset) begin
            region_state_0 <= FREE;
            region_state_1 <= FREE;
            region_fail <= 2'b00;
            load_pointer <= 1'b0;
            decode_pointer <= 1'b0;
            unload_pointer <= 1'b0;
        end else begin
            if (load_begin & ~load_pointer) begin
                region_state_0 <= LOADING;
            end else if (load_end & ~load_end_region) begin
                region_state_0 <= LOADED;
            end else if (start & ~decode_pointer) begin
                region_state_0 <= DECODING;
            end else if (finish & ~decode_pointer) begin
                region_state_0 <= DONE;
            end else if (unload_end & ~unload_pointer) begin
                region_state_0 <= FREE;
            end

            if (load_begin & load_pointer) begin
                region_state_1 <= LOADING;
            end else if (load_end & load_end_region) begin
                region_state_1 <= LOADED;
            end else if (start & decode_pointer) begin
                region_state_1 <= DECODING;
            end else if (finish & decode_pointer) begin
                region_state_1 <= DONE;
            end else if (unload_end & unload_pointer) begin
                region_state_1 <= FREE;
            end

            if (finish) begin
                region_fail[decode_pointer] <= ~count_done;
                decode_pointer <= ~decode_pointer;
            end

            if (load_begin) begin
                load_pointer <= ~load_pointer;
            end

            if (unload_end) begin
                unload_pointer <= ~unload_pointer;
            end
        end
    end

    // Iteration length and decode results
    reg [15:0] iteration_counter;
    wire       iteration_start;

    assign iteration_start = issue & first_read & ~stopped;

    always @(posedge clk) begin
        if (reset) begin
            iteration_counter <= 16'd0;
            iteration_strobe <= 1'b0;
            decode_done <= 1'b0;
        end else begin
            iteration_strobe <= (iteration_start & ~first_iteration) | finish;
            decode_done <= finish;
            if (iteration_start) begin
                iteration_counter <= 16'd1;
            end else if (decoding & ~stopped) begin
                iteration_counter <= iteration_counter + 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        iteration_cycles <= iteration_counter;
        decode_fail <= ~count_done;
    end

endmodule
