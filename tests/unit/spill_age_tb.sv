// Unit bench of the B0 spill age logic
//
// Drives the spill buffer's inputs directly, with eight bank SRAMs on its pins, and keeps a reference of the
// specification beside it (doc/plan.rst, "Spill registers and collisions" and "Revision B0"):
//
//   - the bank port serves, in order, the read, the oldest spill register, the arriving write, the unloader
//     and the loader; a write that finds the port taken enters the next free spill register
//   - a layer end is a write with write_last; an entry is aged at the first layer end that it is held over;
//     held over a second one it raises the spill stall in that cycle, the read of the next cycle is
//     withheld, and the entry drains in that read-free cycle ahead of the loader
//   - spill_block is that age stall ORed with the stall of the plan for full registers (write_next and both
//     registers full in the next cycle)
//
// Cycle by cycle, in the RTL: in a cycle with a layer end at the collision stage, spill_block rises
// (combinationally, in that cycle) when the entry that will be the oldest in the next cycle was already
// aged; the next cycle is read-free when the sequencer obeys spill_block, and in it the first register
// drains to every bank, so the loader (which needs empty registers) is not granted.
//
// Every write carries its number in its data, so the bank pins show which write each bank write is. The
// bench checks in every cycle spill_block, spill_empty, the grants and each bank's pins against the
// reference, checks that the writes reach the pins in order and once each, and at the end compares the
// memories with the latest write to each word.
//
// The plan's sequencer never lets a write find both registers full (it reads spill_block, and the write
// shifter announces each write with write_next). Under that contract no entry can be held over two layer
// ends: an entry held over one leaves the layer end's write behind it, so both registers stay full until it
// drains, and the next write then finds spill_block set and drains it. The directed cases that reach the age
// stall therefore break the contract once or twice, by a read in spite of spill_block, and the write of that
// cycle finds both registers full. The specification gives such a write no register; the reference drops it,
// prints it, and checks that no bank pin or memory word ever shows it. Each such case has a twin that keeps
// the contract, in which no stall may rise.
//
// Plusargs: +seed=N for the random phases (default 1).

`timescale 1ns / 1ps

module spill_age_tb;

    localparam int BANKS = 8;
    localparam int LOAD_ID = 24'hffffff;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #1 clk = ~clk;

    // Sequencer, write shifter, unloader and loader side
    logic         read_valid = 1'b0;
    logic [63:0]  read_address = '0;
    logic         write_valid = 1'b0;
    logic [63:0]  write_address = '0;
    logic [511:0] write_data = '0;
    logic         write_next = 1'b0;
    logic         write_last = 1'b0;
    logic         unload_request = 1'b0;
    logic [7:0]   unload_word = '0;
    logic         load_request = 1'b0;
    logic [7:0]   load_word = '0;
    logic [511:0] load_data = '0;

    wire          unload_grant;
    wire          load_grant;
    wire [511:0]  read_data;
    wire          spill_block;
    wire          spill_empty;
    wire [7:0]    bank_enable;
    wire [7:0]    bank_write;
    wire [63:0]   bank_word;
    wire [511:0]  bank_write_data;
    wire [511:0]  bank_read_data;

    spill_buffer u_spill (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_next      (write_next),
        .write_last      (write_last),
        .unload_request  (unload_request),
        .unload_word     (unload_word),
        .load_request    (load_request),
        .load_word       (load_word),
        .load_data       (load_data),
        .unload_grant    (unload_grant),
        .load_grant      (load_grant),
        .read_data       (read_data),
        .spill_block     (spill_block),
        .spill_empty     (spill_empty),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_word       (bank_word),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data)
    );

    // Eight banks on the pins, and a copy of their memories at the end
    logic        dump_memories = 1'b0;
    logic [63:0] memory_seen [BANKS][256];

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            bank_sram u_bank (
                .clk        (clk),
                .enable     (bank_enable[bank]),
                .write      (bank_write[bank]),
                .address    (bank_word[8 * bank +: 8]),
                .write_data (bank_write_data[64 * bank +: 64]),
                .read_data  (bank_read_data[64 * bank +: 64])
            );

            always @(posedge clk) begin
                if (dump_memories) begin
                    for (int i = 0; i < 256; i++) memory_seen[bank][i] <= u_bank.u_ram.memory[i];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------------------------------------
    // Reference of the specification

    // Writes, numbered in arrival order
    localparam int FATE_HELD = 0;       // in a spill register
    localparam int FATE_WRITTEN = 1;    // written to its banks
    localparam int FATE_NO_REGISTER = 2; // found both registers full under a read (contract broken)
    localparam int FATE_RESET = 3;      // in a spill register at a reset

    logic [63:0]  w_address [int];
    logic [511:0] w_data [int];
    string        w_label [int];
    int           w_fate [int];
    int           next_id = 1;

    // Spill registers, oldest first: write number, layer ends held over, age stall raised
    int q_id [$];
    int q_count [$];
    bit q_raised [$];

    // Latest value of each bank word, from the reference
    logic [63:0] latest [BANKS][256];
    bit          known [BANKS][256];

    // Pins as seen: write numbers in the order the bank pins wrote them, and how often each
    int seen_count [int];
    int last_seen_id = 0;

    // Bench state
    int    cycle_count = 0;
    int    errors = 0;
    bit    next_write = 1'b0;
    bit    block_seen = 1'b0;
    int    aged_pending = 0;        // entry that raised an age stall and has not drained yet
    bit    trace = 1'b0;            // print each cycle
    int    case_cycle = 0;
    int    label_ids [string];

    // Counters
    int writes = 0;
    int no_register = 0;
    int dropped_by_reset = 0;
    int contract_breaks = 0;
    int age_stalls = 0;
    int expected_age_stalls = 0;
    int aged_drains = 0;
    int held_over_one = 0;
    int held_over_two = 0;
    int loads = 0;

    function automatic void error(input string what);
        errors++;
        if (errors <= 30) $display("ERROR in cycle %0d: %s", cycle_count, what);
    endfunction

    function automatic string name_of(input int id);
        if (id == LOAD_ID) return "load";
        if (w_label.exists(id) && w_label[id] != "") return w_label[id];
        return $sformatf("#%0d", id);
    endfunction

    function automatic logic [63:0] word_data(input int bank_index, input int address, input int id);
        return {8'(bank_index), 8'(address), 24'(id), 24'($urandom)};
    endfunction

    // One cycle of inputs, with a directed case's own expectations: hand_age the age stall in this cycle, and
    // hand_bank the write at the bank pins (a label, "load", or "" for none)
    typedef struct {
        bit          read;
        bit          write_now;
        bit          announce;
        bit          last;
        bit          load;
        bit          unload;
        bit          reset;
        bit          hand;
        bit          hand_age;
        bit          expect_empty;
        string       label;
        string       hand_bank;
        string       note;
        logic [63:0] read_words;
        logic [63:0] write_words;
    } cycle_t;

    // One cycle: inputs driven after the edge and checked before the next one, and the reference updated
    // after the edge. The bench calls it from one place only, so that Verilator builds it once.
    task automatic step(input cycle_t c);
        bit           read;
        bit           write_now;
        string        label;
        bit           announce;
        bit           last;
        bit           load;
        bit           unload;
        logic [63:0]  read_words;
        logic [63:0]  write_words;
        bit           hand_age;
        string        hand_bank;
        string        note;
        logic [511:0] data;
        int           occupancy;
        int           id;
        bit           drain;
        bit           direct;
        bit           overflow;
        int           remaining;
        bit           push;
        int           next_occupancy;
        bit           layer_end;
        bit           expected_age;
        int           responsible;
        bit           expected_full;
        bit           free;
        bit           broken;
        int           head;
        int           pin_id;
        string        pins;
        string        events;
        string        cause;
        string        tail;
        string        layer_text = " (layer end)";
        string        age_text = " (age)";
        string        full_text = " (full)";
        string        age_full_text = " (age and full)";

        read = c.read;
        write_now = c.write_now;
        label = c.label;
        announce = c.announce;
        last = c.last;
        load = c.load;
        unload = c.unload;
        read_words = c.read_words;
        write_words = c.write_words;
        hand_age = c.hand_age;
        hand_bank = c.hand_bank;
        note = c.note;
        reset = c.reset;
        if (c.expect_empty && spill_empty !== 1'b1) error("the registers are not empty");

        // A write carries its number in its data
        id = 0;
        if (write_now) begin
            id = next_id++;
            for (int b = 0; b < BANKS; b++) data[64 * b +: 64] = word_data(b, int'(write_words[8 * b +: 8]), id);
            w_address[id] = write_words;
            w_data[id] = data;
            w_label[id] = label;
            w_fate[id] = FATE_HELD;
            if (label != "") label_ids[label] = id;
            writes++;
        end else begin
            data = '0;
        end

        read_valid = read;
        read_address = read_words;
        write_valid = write_now;
        write_address = write_now ? write_words : 64'd0;
        write_data = data;
        write_next = announce;
        write_last = last;
        unload_request = unload;
        unload_word = 8'($urandom_range(63));
        load_request = load;
        load_word = 8'($urandom_range(63));
        for (int b = 0; b < BANKS; b++) load_data[64 * b +: 64] = {8'(8'h80 | b), load_word, 24'(LOAD_ID), 24'($urandom)};
        #0.5;

        // The reference's cycle
        occupancy = q_id.size();
        drain = !read && occupancy > 0;
        direct = write_now && !read && occupancy == 0;
        overflow = write_now && read && occupancy == 2;
        remaining = occupancy - int'(drain);
        push = write_now && !direct && !overflow;
        next_occupancy = remaining + int'(push);
        layer_end = write_now && last;
        free = !read && occupancy == 0 && !write_now;
        head = occupancy > 0 ? q_id[0] : 0;

        // The specification's age stall: an entry held over this layer end that was held over one before
        expected_age = 1'b0;
        responsible = -1;
        if (layer_end) begin
            for (int i = int'(drain); i < occupancy; i++) begin
                if (q_count[i] >= 1 && !expected_age) begin
                    expected_age = 1'b1;
                    responsible = i;
                end
            end
        end
        expected_full = announce && next_occupancy == 2;

        // The contract of the plan: writes announced, no read after spill_block
        broken = 1'b0;
        if (write_now && !next_write) error("bench error: a write arrives without write_next in the cycle before");
        if (read && block_seen) begin
            broken = 1'b1;
            contract_breaks++;
        end

        // spill_block, spill_empty and the grants
        if (spill_block !== (expected_full || expected_age))
            error($sformatf("spill_block is %b, expected %b (full registers %b, age stall %b)", spill_block,
                            expected_full || expected_age, expected_full, expected_age));
        if (spill_empty !== (occupancy == 0)) error($sformatf("spill_empty is %b with %0d entries", spill_empty, occupancy));
        if (unload_grant !== (free && unload)) error($sformatf("unload_grant is %b, free cycle %b, request %b", unload_grant, free, unload));
        if (load_grant !== (free && !unload && load)) error($sformatf("load_grant is %b, free cycle %b, requests %b %b", load_grant, free, unload, load));

        // Each bank's pins by the port priority
        for (int b = 0; b < BANKS; b++) begin
            logic [7:0]  want_word;
            logic [63:0] want_data;
            bit          want_enable;
            bit          want_write;
            want_enable = 1'b0;
            want_write = 1'b0;
            want_word = '0;
            want_data = '0;
            if (read) begin
                want_enable = 1'b1;
                want_word = read_words[8 * b +: 8];
            end else if (drain) begin
                want_enable = 1'b1;
                want_write = 1'b1;
                want_word = w_address[head][8 * b +: 8];
                want_data = w_data[head][64 * b +: 64];
            end else if (direct) begin
                want_enable = 1'b1;
                want_write = 1'b1;
                want_word = write_words[8 * b +: 8];
                want_data = data[64 * b +: 64];
            end else if (free && unload) begin
                want_enable = b < 4;
                want_word = unload_word;
            end else if (free && load) begin
                want_enable = 1'b1;
                want_write = 1'b1;
                want_word = load_word;
                want_data = load_data[64 * b +: 64];
            end
            if (bank_enable[b] !== want_enable || bank_write[b] !== want_write)
                error($sformatf("bank %0d: enable %b write %b, expected %b %b", b, bank_enable[b], bank_write[b], want_enable, want_write));
            else if (want_enable && bank_word[8 * b +: 8] !== want_word)
                error($sformatf("bank %0d: word %h, expected %h", b, bank_word[8 * b +: 8], want_word));
            else if (want_write && bank_write_data[64 * b +: 64] !== want_data)
                error($sformatf("bank %0d: write data %h, expected %h", b, bank_write_data[64 * b +: 64], want_data));
        end

        // The pins as seen: which write (by its number) the banks write, the same in every bank
        pin_id = 0;
        pins = "-";
        if (bank_write !== 8'h00) begin
            pin_id = int'(bank_write_data[24 +: 24]);
            for (int b = 0; b < BANKS; b++) begin
                if (bank_write[b] !== 1'b1 || int'(bank_write_data[64 * b + 24 +: 24]) != pin_id)
                    error($sformatf("bank %0d does not write write %s with bank 0", b, name_of(pin_id)));
            end
            pins = name_of(pin_id);
            if (pin_id != LOAD_ID) begin
                if (!w_fate.exists(pin_id)) begin
                    error($sformatf("the pins write %h, which is no write", pin_id));
                end else begin
                    if (seen_count.exists(pin_id)) error($sformatf("write %s reaches the pins again", name_of(pin_id)));
                    if (pin_id < last_seen_id) error($sformatf("write %s reaches the pins after write %s", name_of(pin_id), name_of(last_seen_id)));
                    if (w_fate[pin_id] == FATE_NO_REGISTER) error($sformatf("write %s, which found no register, reaches the pins", name_of(pin_id)));
                    if (w_fate[pin_id] == FATE_RESET) error($sformatf("write %s, which a reset dropped, reaches the pins", name_of(pin_id)));
                    seen_count[pin_id] = seen_count.exists(pin_id) ? seen_count[pin_id] + 1 : 1;
                    last_seen_id = pin_id;
                end
            end
        end

        // An entry that raised the age stall drains in the next read-free cycle, ahead of the loader
        if (aged_pending != 0 && !read) begin
            if (pin_id != aged_pending) error($sformatf("the aged entry %s does not drain in the read-free cycle (pins: %s)", name_of(aged_pending), pins));
            if (load_grant) error($sformatf("the loader is granted in the drain cycle of the aged entry %s", name_of(aged_pending)));
            if (pin_id == aged_pending) aged_drains++;
        end

        // The directed case's own expectations
        if (c.hand) begin
            // spill_block from the age term alone where full registers do not raise it too
            if (hand_age !== expected_age) error($sformatf("bench error: the case expects age stall %b, the reference %b", hand_age, expected_age));
            if (!expected_full && spill_block !== hand_age)
                error($sformatf("spill_block is %b, the case expects the age stall at %b", spill_block, hand_age));
            if (hand_bank == "" && bank_write !== 8'h00) error($sformatf("the pins write %s, the case expects no write", pins));
            if (hand_bank != "" && pins != hand_bank) error($sformatf("the pins write %s, the case expects %s", pins, hand_bank));
        end

        // An age stall seen: spill_block where full registers do not raise it, or where both terms do
        if (spill_block && (!expected_full || expected_age)) age_stalls++;
        if (expected_age) expected_age_stalls++;
        block_seen = spill_block;

        // The cycle's line
        if (trace) begin
            events = "";
            if (read) events = {events, broken ? "read in spite of spill_block, " : "read, "};
            if (write_now) events = {events, "write ", name_of(id), layer_end ? layer_text : "", ", "};
            if (announce) events = {events, "next write announced, "};
            if (load && !free) events = {events, "loader waits, "};
            if (events == "") events = "no read, no write, ";
            cause = "";
            if (spill_block) cause = expected_age ? (expected_full ? age_full_text : age_text) : full_text;
            tail = "";
            if (overflow) tail = {", ", name_of(id), " finds both registers full: no register"};
            if (note != "") tail = {tail, "  -- ", note};
            $display("  c%0d: %sspill_block %b%s, pins %s%s", case_cycle, events, spill_block, cause, pins, tail);
        end

        @(posedge clk);

        // The reference after the edge: the oldest entry drains, the held ones count the layer end, the
        // arriving write goes to the banks or the next free register, or finds none
        if (drain) begin
            w_fate[head] = FATE_WRITTEN;
            for (int b = 0; b < BANKS; b++) begin
                latest[b][w_address[head][8 * b +: 8]] = w_data[head][64 * b +: 64];
                known[b][w_address[head][8 * b +: 8]] = 1'b1;
            end
            if (aged_pending == head) aged_pending = 0;
            void'(q_id.pop_front());
            void'(q_count.pop_front());
            void'(q_raised.pop_front());
        end
        if (aged_pending != 0 && read) begin
            // the sequencer read in spite of the age stall: the entry waits for the next read-free cycle
        end
        for (int i = 0; i < q_id.size(); i++) begin
            if (layer_end) begin
                q_count[i]++;
                if (q_count[i] == 1) held_over_one++;
                if (q_count[i] == 2) held_over_two++;
            end
        end
        if (expected_age) begin
            // the oldest held entry raised it
            q_raised[0] = 1'b1;
            aged_pending = q_id[0];
        end
        if (direct) begin
            w_fate[id] = FATE_WRITTEN;
            for (int b = 0; b < BANKS; b++) begin
                latest[b][write_words[8 * b +: 8]] = data[64 * b +: 64];
                known[b][write_words[8 * b +: 8]] = 1'b1;
            end
        end else if (push) begin
            q_id.push_back(id);
            q_count.push_back(0);
            q_raised.push_back(1'b0);
        end else if (overflow) begin
            w_fate[id] = FATE_NO_REGISTER;
            no_register++;
        end
        if (free && !unload && load) begin
            loads++;
            for (int b = 0; b < BANKS; b++) begin
                latest[b][load_word] = load_data[64 * b +: 64];
                known[b][load_word] = 1'b1;
            end
        end
        if (reset) begin
            foreach (q_id[i]) begin
                w_fate[q_id[i]] = FATE_RESET;
                dropped_by_reset++;
            end
            q_id.delete();
            q_count.delete();
            q_raised.delete();
            aged_pending = 0;
        end
        next_write = announce;
        cycle_count++;
        case_cycle++;
        #0.25;
    endtask

    // ------------------------------------------------------------------------------------------------------
    // Directed cases, as tables of cycles

    typedef struct {
        string name;
        string what;
        int    kind;            // SEG_DIRECTED, SEG_RANDOM or SEG_SETUP
        int    first;           // directed: its cycles in plan
        int    count;           // directed: number of cycles; random: cycles
        bit    free_reads;      // random: reads ignore spill_block half of the time
        int    want_stalls;     // directed: age stall cycles
    } segment_t;

    localparam int SEG_DIRECTED = 0;
    localparam int SEG_RANDOM = 1;
    localparam int SEG_SETUP = 2;

    cycle_t   plan [$];
    segment_t segments [$];
    int       directed_word = 0;

    // Addresses: directed writes take distinct words, the same in every bank
    function automatic logic [63:0] words_of(input int n);
        return {8{8'(64 + n)}};
    endfunction

    function automatic logic [63:0] spread(input int n);
        logic [63:0] words;
        for (int b = 0; b < BANKS; b++) words[8 * b +: 8] = 8'((n + 3 * b) % 16);
        return words;
    endfunction

    function automatic void begin_directed(input string name, input string what);
        segment_t seg;
        seg.name = name;
        seg.what = what;
        seg.kind = SEG_DIRECTED;
        seg.first = plan.size();
        seg.count = 0;
        seg.free_reads = 1'b0;
        seg.want_stalls = 0;
        segments.push_back(seg);
    endfunction

    function automatic void end_directed(input int want_stalls);
        segments[segments.size() - 1].count = plan.size() - segments[segments.size() - 1].first;
        segments[segments.size() - 1].want_stalls = want_stalls;
    endfunction

    function automatic void add_random(input string name, input int cycles, input bit free_reads);
        segment_t seg;
        seg.name = name;
        seg.what = "";
        seg.kind = SEG_RANDOM;
        seg.first = 0;
        seg.count = cycles;
        seg.free_reads = free_reads;
        seg.want_stalls = 0;
        segments.push_back(seg);
    endfunction

    // One cycle of a directed case: R read, W write (label), N next write announced, L layer end, LD loader
    // request; AGE and BANK the case's expectations
    function automatic void cyc(input bit read, input bit write_now, input string label, input bit announce, input bit last,
                                input bit load, input bit hand_age, input string hand_bank, input string note = "");
        cycle_t c;
        if (write_now) directed_word = (directed_word + 1) % 128;
        c.read = read;
        c.write_now = write_now;
        c.label = label;
        c.announce = announce;
        c.last = last;
        c.load = load;
        c.unload = 1'b0;
        c.reset = 1'b0;
        c.hand = 1'b1;
        c.hand_age = hand_age;
        c.expect_empty = 1'b0;
        c.hand_bank = hand_bank;
        c.note = note;
        c.read_words = spread(directed_word + 5);
        c.write_words = words_of(directed_word);
        plan.push_back(c);
    endfunction

    // Reset cycles with a read, so that nothing drains; the last may announce a write
    function automatic void cyc_reset(input int cycles, input bit announce_after, input bit load);
        for (int i = 0; i < cycles; i++) begin
            cyc(1'b1, 1'b0, "", (i == cycles - 1) ? announce_after : 1'b0, 1'b0, load, 1'b0, "", "reset");
            plan[plan.size() - 1].reset = 1'b1;
        end
    endfunction

    // The registers must be empty in the last planned cycle
    function automatic void expect_empty();
        plan[plan.size() - 1].expect_empty = 1'b1;
    endfunction

    function automatic void build_plan();
        // Reset at the start
        segments.push_back('{name: "setup", what: "", kind: SEG_SETUP, first: 0, count: 2, free_reads: 1'b0, want_stalls: 0});
        cyc_reset(2, 1'b0, 1'b0);

        // ---- An entry in the first register over two layer ends
        begin_directed("first", "an entry held in the first register over two layer ends");
        //  R  W  label N  L  LD AGE BANK
        cyc(1, 0, "",  1, 0, 1, 0, "",     "A announced; the loader waits from here on");
        cyc(1, 1, "A", 1, 0, 1, 0, "",     "A finds the port taken: first register");
        cyc(1, 1, "B", 1, 1, 1, 0, "",     "layer end 1: A held over it (aged), B second register");
        cyc(1, 1, "C", 0, 1, 1, 1, "",     "layer end 2: A held over its second: age stall");
        cyc(0, 0, "",  0, 0, 1, 0, "A",    "read withheld: A drains ahead of the loader");
        cyc(0, 0, "",  0, 0, 1, 0, "B");
        cyc(0, 0, "",  0, 0, 1, 0, "load", "registers empty: the loader");
        cyc(1, 0, "",  1, 0, 0, 0, "");
        cyc(1, 1, "D", 1, 0, 0, 0, "",     "D first register");
        cyc(1, 1, "E", 0, 1, 0, 0, "",     "layer end: D held over its first only: no stall");
        cyc(1, 0, "",  0, 0, 0, 0, "");
        cyc(0, 0, "",  0, 0, 0, 0, "D");
        cyc(0, 0, "",  0, 0, 0, 0, "E");
        end_directed(1);

        begin_directed("first, contract kept", "the same schedule with the read withheld after spill_block");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "A", 1, 0, 1, 0, "");
        cyc(1, 1, "B", 1, 1, 1, 0, "",     "layer end 1: A aged; spill_block from full registers");
        cyc(0, 1, "C", 0, 1, 1, 0, "A",    "layer end 2 with the read withheld: A drains, not held over it");
        cyc(1, 0, "",  0, 0, 1, 0, "",     "B (aged) and C held by reads");
        cyc(1, 0, "",  0, 0, 1, 0, "");
        cyc(1, 0, "",  1, 0, 1, 0, "",     "F announced: spill_block from full registers");
        cyc(0, 1, "F", 0, 1, 1, 0, "B",    "layer end 3: B drains, not held over its second");
        cyc(0, 0, "",  0, 0, 1, 0, "C");
        cyc(0, 0, "",  0, 0, 1, 0, "F");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        end_directed(0);

        // ---- An entry in the second register over two layer ends
        begin_directed("second", "an entry held in the second register over two layer ends");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "A", 1, 0, 1, 0, "",     "A first register");
        cyc(1, 1, "E", 1, 0, 1, 0, "",     "E second register; spill_block from full registers");
        cyc(1, 1, "X", 1, 1, 1, 0, "",     "layer end 1: A and E held over it");
        cyc(1, 1, "Y", 0, 1, 1, 1, "",     "layer end 2: A and E held over their second: age stall");
        cyc(0, 0, "",  0, 0, 1, 0, "A",    "read withheld: the oldest, A, drains; E moves to the first register");
        cyc(0, 0, "",  0, 0, 1, 0, "E",    "E drains in the next read-free cycle, ahead of the loader");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        end_directed(1);

        begin_directed("second, read after the stall", "as before, but the cycle after A's drain holds a read");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "A", 1, 0, 1, 0, "");
        cyc(1, 1, "E", 1, 0, 1, 0, "");
        cyc(1, 1, "X", 1, 1, 1, 0, "",     "layer end 1");
        cyc(1, 1, "Y", 0, 1, 1, 1, "",     "layer end 2: age stall");
        cyc(0, 0, "",  0, 0, 1, 0, "A",    "A drains");
        cyc(1, 0, "",  0, 0, 1, 0, "",     "no stall is raised for E: the read is issued and E waits");
        cyc(0, 0, "",  0, 0, 1, 0, "E");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        end_directed(1);

        // ---- An entry moved from the second register to the first, two layer ends in total
        begin_directed("moved, aged in the second", "aged in the second register, moved up, held over the second layer end in the first");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "D", 1, 0, 1, 0, "",     "D first register");
        cyc(1, 1, "E", 1, 0, 1, 0, "",     "E second register; spill_block from full registers");
        cyc(1, 1, "X", 0, 1, 1, 0, "",     "layer end 1: D and E held over it (E aged in the second register)");
        cyc(0, 0, "",  1, 0, 1, 0, "D",    "D drains; E moves to the first register with its age");
        cyc(1, 1, "F", 0, 1, 1, 1, "",     "layer end 2: F second register, E held over its second: age stall");
        cyc(0, 0, "",  0, 0, 1, 0, "E",    "read withheld: E drains ahead of the loader");
        cyc(0, 0, "",  0, 0, 1, 0, "F");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        end_directed(1);

        begin_directed("moved at the layer end", "moved up in the cycle of the first layer end, held over the second in the first");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "D", 1, 0, 1, 0, "");
        cyc(1, 1, "E", 1, 0, 1, 0, "",     "spill_block from full registers");
        cyc(0, 1, "X", 1, 1, 1, 0, "D",    "read withheld, layer end 1: D drains, E moves up and is held over it, X second");
        cyc(1, 1, "Y", 0, 1, 1, 1, "",     "layer end 2: E held over its second: age stall");
        cyc(0, 0, "",  0, 0, 1, 0, "E",    "read withheld: E drains ahead of the loader");
        cyc(0, 0, "",  0, 0, 1, 0, "X");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        end_directed(1);

        // ---- One layer end only
        begin_directed("one layer end", "entries held over one layer end only, and held long after it");
        cyc(1, 0, "",  1, 0, 0, 0, "");
        cyc(1, 1, "A", 1, 0, 0, 0, "");
        cyc(1, 1, "B", 0, 1, 0, 0, "",     "layer end: A held over it (aged), B second register");
        cyc(1, 0, "",  0, 0, 0, 0, "",     "reads hold A and B, no layer end: no stall");
        for (int i = 0; i < 7; i++) cyc(1, 0, "", 0, 0, 0, 0, "");
        cyc(0, 0, "",  0, 0, 0, 0, "A");
        cyc(0, 0, "",  0, 0, 0, 0, "B");
        end_directed(0);

        // ---- Reset while an entry is aged
        begin_directed("reset", "a reset while an entry is aged");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "A", 1, 0, 1, 0, "");
        cyc(1, 1, "B", 0, 1, 1, 0, "",     "layer end: A aged");
        cyc(1, 0, "",  0, 0, 1, 0, "");
        cyc_reset(2, 1'b1, 1'b1);
        cyc(1, 1, "G", 1, 1, 1, 0, "",     "after the reset: layer end at a read, G first register, nothing held, no stall");
        expect_empty();
        cyc(1, 1, "H", 0, 1, 1, 0, "",     "layer end: G held over its first only: no stall");
        cyc(1, 0, "",  0, 0, 1, 0, "");
        cyc(0, 0, "",  0, 0, 1, 0, "G");
        cyc(0, 0, "",  0, 0, 1, 0, "H");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        end_directed(0);

        // ---- A layer end in the cycle in which the aged entry drains
        begin_directed("layer end at the drain", "a layer end in the drain cycle of the aged entry");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "D", 1, 0, 1, 0, "");
        cyc(1, 1, "E", 1, 0, 1, 0, "");
        cyc(1, 1, "X", 0, 1, 1, 0, "",     "layer end 1: E aged in the second register");
        cyc(0, 0, "",  1, 0, 1, 0, "D",    "D drains, E moves up");
        cyc(1, 1, "F", 1, 1, 1, 1, "",     "layer end 2: E held over its second: age stall; Z announced");
        cyc(0, 1, "Z", 0, 1, 1, 0, "E",    "layer end 3 in E's drain cycle: E not held over it; F moves up, held over its first: no stall");
        cyc(1, 0, "",  0, 0, 1, 0, "",     "F (aged once) and Z held by a read");
        cyc(0, 0, "",  0, 0, 1, 0, "F");
        cyc(0, 0, "",  0, 0, 1, 0, "Z");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        cyc(1, 0, "",  1, 0, 0, 0, "");
        cyc(1, 1, "G", 1, 0, 0, 0, "",     "G first register");
        cyc(1, 1, "H", 0, 1, 0, 0, "",     "layer end: G held over its first only: no stall");
        cyc(0, 0, "",  0, 0, 0, 0, "G");
        cyc(0, 0, "",  0, 0, 0, 0, "H");
        end_directed(1);

        begin_directed("aged entry alone drains at a layer end", "the aged entry drains at a layer end whose write takes the first register");
        cyc(1, 0, "",  1, 0, 1, 0, "");
        cyc(1, 1, "D", 1, 0, 1, 0, "");
        cyc(1, 1, "E", 1, 0, 1, 0, "");
        cyc(1, 1, "X", 0, 1, 1, 0, "",     "layer end 1: E aged in the second register");
        cyc(0, 0, "",  1, 0, 1, 0, "D",    "D drains, E moves up alone");
        cyc(0, 1, "Z", 1, 1, 1, 0, "E",    "layer end 2 with no read: E drains, Z takes the first register with no age");
        cyc(1, 1, "Y", 0, 1, 1, 0, "",     "layer end 3: Z held over its first only: no stall");
        cyc(1, 0, "",  0, 0, 1, 0, "");
        cyc(0, 0, "",  0, 0, 1, 0, "Z");
        cyc(0, 0, "",  0, 0, 1, 0, "Y");
        cyc(0, 0, "",  0, 0, 1, 0, "load");
        end_directed(0);

        begin_directed("drain at a layer end, contract kept", "an entry drains at a layer end whose write takes the first register");
        cyc(1, 0, "",  1, 0, 0, 0, "");
        cyc(1, 1, "A", 1, 0, 0, 0, "",     "A first register");
        cyc(0, 1, "Z", 1, 1, 0, 0, "A",    "layer end while A drains: Z takes the first register with no age");
        cyc(1, 1, "Y", 0, 1, 0, 0, "",     "layer end: Z held over its first only: no stall");
        cyc(1, 0, "",  0, 0, 0, 0, "");
        cyc(0, 0, "",  0, 0, 0, 0, "Z");
        cyc(0, 0, "",  0, 0, 0, 0, "Y");
        end_directed(0);

        // ---- Random schedules
        add_random("contract", 4000, 1'b0);
        add_random("free", 4000, 1'b1);
    endfunction

    // A random cycle; free_reads: reads ignore spill_block half of the time
    function automatic cycle_t random_cycle(input bit free_reads);
        cycle_t c;
        if (block_seen) c.read = free_reads ? ($urandom_range(99) < 50) : 1'b0;
        else c.read = $urandom_range(99) < 60;
        c.write_now = next_write;
        c.label = "";
        c.announce = $urandom_range(99) < 45;
        c.last = next_write && ($urandom_range(99) < (free_reads ? 50 : 30));
        c.load = $urandom_range(99) < 25;
        c.unload = $urandom_range(99) < 10;
        c.reset = $urandom_range(999) < 3;
        c.hand = 1'b0;
        c.hand_age = 1'b0;
        c.expect_empty = 1'b0;
        c.hand_bank = "";
        c.note = "";
        c.read_words = spread($urandom_range(15));
        c.write_words = spread($urandom_range(15));
        return c;
    endfunction

    // A cycle that lets the registers drain: no read, the announced write arrives, nothing more announced
    function automatic cycle_t settle_cycle();
        cycle_t c;
        c.read = 1'b0;
        c.write_now = next_write;
        c.label = "";
        c.announce = 1'b0;
        c.last = 1'b0;
        c.load = 1'b0;
        c.unload = 1'b0;
        c.reset = 1'b0;
        c.hand = 1'b0;
        c.hand_age = 1'b0;
        c.expect_empty = 1'b0;
        c.hand_bank = "";
        c.note = "";
        c.read_words = '0;
        c.write_words = spread(cycle_count % 16);
        return c;
    endfunction

    // ------------------------------------------------------------------------------------------------------
    // Segments: each directed case or random phase, then idle cycles until the registers are empty

    int passed = 0;
    int failed = 0;
    int errors_before = 0;
    int breaks_before = 0;
    int stalls_before = 0;
    int expected_before = 0;
    int lost_before = 0;
    int one_before = 0;
    int two_before = 0;
    int drains_before = 0;

    function automatic void begin_segment(input segment_t seg);
        errors_before = errors;
        breaks_before = contract_breaks;
        stalls_before = age_stalls;
        expected_before = expected_age_stalls;
        lost_before = no_register;
        one_before = held_over_one;
        two_before = held_over_two;
        drains_before = aged_drains;
        label_ids.delete();
        case_cycle = 0;
        trace = seg.kind == SEG_DIRECTED;
        if (seg.kind == SEG_DIRECTED) begin
            $display("");
            $display("case %s: %s", seg.name, seg.what);
        end else if (seg.kind == SEG_RANDOM) begin
            $display("");
            if (seg.free_reads) $display("random %s: %0d cycles, reads ignore spill_block half of the time", seg.name, seg.count);
            else $display("random %s: %0d cycles, the contract kept", seg.name, seg.count);
        end
    endfunction

    function automatic void end_segment(input segment_t seg);
        int stalls;
        stalls = age_stalls - stalls_before;
        if (seg.kind == SEG_SETUP) return;
        if (seg.kind == SEG_DIRECTED) begin
            if (stalls != seg.want_stalls) error($sformatf("%0d age stall cycles, the case expects %0d", stalls, seg.want_stalls));
            if (contract_breaks != breaks_before)
                $display("  contract broken in %0d cycles (read in spite of spill_block); writes without a register: %0d",
                         contract_breaks - breaks_before, no_register - lost_before);
        end else begin
            $display("  entries held over one layer end: %0d, over two: %0d; age stall cycles %0d (reference %0d); aged entries drained in the next read-free cycle: %0d",
                     held_over_one - one_before, held_over_two - two_before, stalls, expected_age_stalls - expected_before,
                     aged_drains - drains_before);
            $display("  contract broken in %0d cycles; writes without a register: %0d; writes dropped by a reset so far: %0d",
                     contract_breaks - breaks_before, no_register - lost_before, dropped_by_reset);
            if (!seg.free_reads && stalls != 0) error("the age stall rises while the contract is kept");
            if (seg.free_reads && stalls == 0) error("no age stall reached: the phase does not test the age logic");
        end
        if (errors == errors_before) begin
            passed++;
            if (seg.kind == SEG_DIRECTED) $display("PASS %s (%0d age stall cycles)", seg.name, stalls);
            else $display("PASS random %s", seg.name);
        end else begin
            failed++;
            if (seg.kind == SEG_DIRECTED) $display("FAIL %s (%0d errors)", seg.name, errors - errors_before);
            else $display("FAIL random %s (%0d errors)", seg.name, errors - errors_before);
        end
    endfunction

    initial begin
        int seed;
        int missing;
        int wrong;
        int unwritten;
        int index;
        int state;
        int guard;
        cycle_t c;
        segment_t seg;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("spill age bench, seed %0d", seed);
        for (int b = 0; b < BANKS; b++) for (int i = 0; i < 256; i++) known[b][i] = 1'b0;
        build_plan();

        repeat (3) @(posedge clk);
        #0.25;

        // Each segment: its cycles (state 0), then idle cycles until the registers are empty (state 1)
        for (int s = 0; s < segments.size(); s++) begin
            seg = segments[s];
            begin_segment(seg);
            index = 0;
            state = 0;
            guard = 0;
            while (state != 2) begin
                if (state == 0 && index >= seg.count) begin
                    state = 1;
                    trace = 1'b0;
                end
                if (state == 0) begin
                    c = (seg.kind == SEG_RANDOM) ? random_cycle(seg.free_reads) : plan[seg.first + index];
                    index++;
                end else begin
                    c = settle_cycle();
                    guard++;
                    if ((q_id.size() == 0 && !next_write) || guard > 20) state = 2;
                end
                step(c);
            end
            end_segment(seg);
        end

        // ---- Every write reached its bank word once, in order, and the memories hold the latest writes
        $display("");
        $display("writes and memories");
        errors_before = errors;
        missing = 0;
        unwritten = 0;
        foreach (w_fate[id]) begin
            if (w_fate[id] == FATE_WRITTEN && !seen_count.exists(id)) missing++;
            if (w_fate[id] == FATE_HELD) unwritten++;
            if ((w_fate[id] == FATE_NO_REGISTER || w_fate[id] == FATE_RESET) && seen_count.exists(id)) missing++;
        end
        if (missing != 0) error($sformatf("%0d writes not seen at the pins as the reference has them", missing));
        if (unwritten != 0) error($sformatf("%0d writes still held at the end", unwritten));
        @(negedge clk);
        dump_memories = 1'b1;
        @(negedge clk);
        dump_memories = 1'b0;
        @(negedge clk);
        wrong = 0;
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < 256; i++) begin
                if (known[b][i] && memory_seen[b][i] !== latest[b][i]) begin
                    wrong++;
                    if (wrong <= 5) error($sformatf("bank %0d word %0d holds %h, expected %h", b, i, memory_seen[b][i], latest[b][i]));
                end
            end
        end
        if (wrong != 0) error($sformatf("%0d bank words differ from the latest write", wrong));
        $display("  %0d writes: %0d written once each in order, %0d found no register (contract broken), %0d dropped by a reset; %0d loads",
                 writes, seen_count.size(), no_register, dropped_by_reset, loads);
        if (errors == errors_before) begin
            passed++;
            $display("PASS writes and memories");
        end else begin
            failed++;
            $display("FAIL writes and memories");
        end

        $display("");
        $display("age stall cycles %0d, each where an entry was held over its second layer end; %0d aged entries drained in the next read-free cycle",
                 age_stalls, aged_drains);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL spill_age_tb: %0d errors", errors);
            $fatal(1);
        end
    end

    // Stop a run that hangs
    initial begin
        #400000;
        $display("FAIL spill_age_tb: watchdog");
        $fatal(1);
    end

endmodule
