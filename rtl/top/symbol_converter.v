// Symbol converter

module symbol_converter #(
    parameter NM = 5
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         available,
    input  wire [7:0]   read_base,
    output reg          read_request,
    output reg  [7:0]   read_address,
    input  wire         read_grant,
    input  wire [479:0] row_data,
    output wire         slot_release,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_data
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

    // Fetch state
    reg [5:0]   group_a;
    reg [5:0]   group_b;
    reg [4:0]   row_a;
    reg [4:0]   row_b;
    reg [1:0]   position_a;
    reg [1:0]   position_b;
    reg         full_a;
    reg         full_b;
    reg         busy_a;
    reg         busy_b;
    reg         request_b;
    reg [1:0]   request_position;
    reg         landing;
    reg         landing_b;
    reg [1:0]   landing_position;
    reg [159:0] beat_a;
    reg [159:0] beat_b;

    // Issue state
    reg [4:0]   group;
    reg [3:0]   index;

    wire         want_a;
    wire         want_b;
    wire         load_request;
    wire         pick_b;
    wire [4:0]   fetch_row;
    wire         advance;
    wire         need_b;
    wire         issue;
    wire         last_message;
    wire [2:0]   symbol_index;
    wire [159:0] source_beat;
    wire [19:0]  symbol_llrs;
    reg  [159:0] landing_beat;
    wire         beat_clock_a;
    wire         beat_clock_b;
    wire         pipe_clock;

    genvar bit_index;
    genvar mask;
    genvar first;
    genvar second;
    genvar pattern;
    genvar other;
    genvar entry;
    genvar candidate;

    // Pick the next beat to fetch
    assign want_a = available & ~full_a & ~busy_a & ~group_a[5];
    assign want_b = available & ~full_b & ~busy_b & ~group_b[5];
    assign load_request = (~read_request | read_grant) & (want_a | want_b);
    assign pick_b = ~want_a;
    assign fetch_row = pick_b ? row_b : row_a;

    // Issue one message a cycle
    assign advance = ~out_valid | out_ready;
    assign need_b = index[2];
    assign issue = advance & (need_b ? full_b : full_a);
    assign last_message = (group == 5'd31) & (index == 4'd15);
    assign slot_release = issue & last_message;
    assign symbol_index = {index[3], index[1:0]};
    assign source_beat = need_b ? beat_b : beat_a;
    assign symbol_llrs = source_beat[20 * symbol_index +: 20];

    // Request and landing
    always @(posedge clk) begin
        if (reset) begin
            read_request <= 1'b0;
            landing <= 1'b0;
        end else begin
            if (load_request) begin
                read_request <= 1'b1;
            end else if (read_grant) begin
                read_request <= 1'b0;
            end
            landing <= read_grant;
        end
    end

    always @(posedge clk) begin
        if (load_request) begin
            read_address <= read_base + {3'd0, fetch_row};
            request_b <= pick_b;
            request_position <= pick_b ? position_b : position_a;
        end
        landing_b <= request_b;
        landing_position <= request_position;
    end

    // Step through the beat pairs.
    // Beat A of group g is 16 (g / 8) + g % 8 and beat B is eight later, so a
    // step of nine beats at the end of each column pair is exactly three rows.
    always @(posedge clk) begin
        if (reset) begin
            group_a <= 6'd0;
            group_b <= 6'd0;
            row_a <= 5'd0;
            row_b <= 5'd2;
            position_a <= 2'd0;
            position_b <= 2'd2;
            full_a <= 1'b0;
            full_b <= 1'b0;
            busy_a <= 1'b0;
            busy_b <= 1'b0;
            group <= 5'd0;
            index <= 4'd0;
        end else begin
            if (load_request & ~pick_b) begin
                busy_a <= 1'b1;
            end
            if (load_request & pick_b) begin
                busy_b <= 1'b1;
            end
            if (landing & ~landing_b) begin
                busy_a <= 1'b0;
                full_a <= 1'b1;
            end
            if (landing & landing_b) begin
                busy_b <= 1'b0;
                full_b <= 1'b1;
            end
            if (issue) begin
                index <= index + 4'd1;
            end
            if (issue & (index == 4'd11)) begin
                full_a <= 1'b0;
                group_a <= group_a + 6'd1;
                if (group_a[2:0] == 3'd7) begin
                    row_a <= row_a + 5'd3;
                end else if (position_a == 2'd2) begin
                    row_a <= row_a + 5'd1;
                    position_a <= 2'd0;
                end else begin
                    position_a <= position_a + 2'd1;
                end
            end
            if (issue & (index == 4'd15)) begin
                full_b <= 1'b0;
                group <= group + 5'd1;
                group_b <= group_b + 6'd1;
                if (group_b[2:0] == 3'd7) begin
                    row_b <= row_b + 5'd3;
                end else if (position_b == 2'd2) begin
                    row_b <= row_b + 5'd1;
                    position_b <= 2'd0;
                end else begin
                    position_b <= position_b + 2'd1;
                end
            end
            if (slot_release) begin
                group_a <= 6'd0;
                group_b <= 6'd0;
                row_a <= 5'd0;
                row_b <= 5'd2;
                position_a <= 2'd0;
                position_b <= 2'd2;
            end
        end
    end

    // Beat buffers
    always @(*) begin
        case (landing_position)
            2'd1: landing_beat = row_data[319:160];
            2'd2: landing_beat = row_data[479:320];
            default: landing_beat = row_data[159:0];
        endcase
    end

    clock_gate u_gate_beat_a (
        .clk         (clk),
        .enable      ((landing & ~landing_b) | reset),
        .test_enable (scan_en),
        .gated_clk   (beat_clock_a)
    );

    clock_gate u_gate_beat_b (
        .clk         (clk),
        .enable      ((landing & landing_b) | reset),
        .test_enable (scan_en),
        .gated_clk   (beat_clock_b)
    );

    always @(posedge beat_clock_a) begin
        beat_a <= landing_beat;
    end

    always @(posedge beat_clock_b) begin
        beat_b <= landing_beat;
    end

    // Message pipeline, stalled as a whole
    clock_gate u_gate_pipe (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (scan_en),
        .gated_clk   (pipe_clock)
    );

    reg         valid0;
    reg         valid1;
    reg         valid2;
    reg         valid3;
    reg         valid4;
    reg         valid5;
    reg         valid6;
    reg [19:0]  symbol0;
    reg [15:0]  magnitude1;
    reg [3:0]   hard1;
    reg [15:0]  magnitude2;
    reg [3:0]   hard2;
    reg [15:0]  magnitude3;
    reg [3:0]   hard3;
    reg [15:0]  magnitude4;
    reg [3:0]   hard4;
    reg [63:0]  rank4;
    reg [15:0]  magnitude5;
    reg [3:0]   hard5;
    reg [10 * NM - 1:0] entries6;

    wire [95:0]  cost;
    wire [255:0] order;
    wire [15:0]  magnitude0;
    wire [3:0]   hard0;
    wire [63:0]  rank3;
    wire [4 * NM - 1:0] pick4;
    reg  [4 * NM - 1:0] pick5;
    wire [10 * NM - 1:0] entries5;

    // Stage valid bits
    always @(posedge pipe_clock) begin
        if (reset) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            valid6 <= 1'b0;
        end else begin
            valid0 <= issue;
            valid1 <= valid0;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
            valid6 <= valid5;
        end
    end

    // Stage 0, symbol from the beat buffers
    always @(posedge pipe_clock) begin
        symbol0 <= symbol_llrs;
    end

    // Stage 1, hard bits and magnitudes
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : gen_bit
            wire [4:0] llr;
            wire [4:0] negated;
            assign llr = symbol0[5 * bit_index +: 5];
            assign negated = 5'd0 - llr;
            assign hard0[bit_index] = llr[4];
            // Saturate -16 to 15
            assign magnitude0[4 * bit_index +: 4] = ~llr[4] ? llr[3:0] : (negated[4] ? 4'd15 : negated[3:0]);
        end
    endgenerate

    always @(posedge pipe_clock) begin
        magnitude1 <= magnitude0;
        hard1 <= hard0;
    end

    // Stage 2, sums of every subset of magnitudes.
    // Only the sums of two or more bits are registered, at their own widths,
    // to keep constant bits out of the registers.
    generate
        for (mask = 0; mask < 16; mask = mask + 1) begin : gen_subset
            localparam integer ONES = (mask & 1) + ((mask >> 1) & 1) + ((mask >> 2) & 1) + ((mask >> 3) & 1);
            localparam integer LOW = ((mask & 1) != 0) ? 0 : (((mask & 2) != 0) ? 1 : (((mask & 4) != 0) ? 2 : 3));
            localparam integer HIGH = ((mask & 8) != 0) ? 3 : (((mask & 4) != 0) ? 2 : (((mask & 2) != 0) ? 1 : 0));
            if (ONES == 0) begin : gen_empty
                assign cost[6 * mask +: 6] = 6'd0;
            end else if (ONES == 1) begin : gen_single
                assign cost[6 * mask +: 6] = {2'd0, magnitude2[4 * LOW +: 4]};
            end else if (ONES == 2) begin : gen_pair
                reg [4:0] pair_sum;
                always @(posedge pipe_clock) begin
                    pair_sum <= {1'b0, magnitude1[4 * LOW +: 4]} + {1'b0, magnitude1[4 * HIGH +: 4]};
                end
                assign cost[6 * mask +: 6] = {1'b0, pair_sum};
            end else begin : gen_wide
                reg [5:0] wide_sum;
                wire [5:0] term0;
                wire [5:0] term1;
                wire [5:0] term2;
                wire [5:0] term3;
                assign term0 = ((mask & 1) != 0) ? {2'd0, magnitude1[3:0]} : 6'd0;
                assign term1 = ((mask & 2) != 0) ? {2'd0, magnitude1[7:4]} : 6'd0;
                assign term2 = ((mask & 4) != 0) ? {2'd0, magnitude1[11:8]} : 6'd0;
                assign term3 = ((mask & 8) != 0) ? {2'd0, magnitude1[15:12]} : 6'd0;
                always @(posedge pipe_clock) begin
                    wide_sum <= (term0 + term1) + (term2 + term3);
                end
                assign cost[6 * mask +: 6] = wide_sum;
            end
        end
    endgenerate

    always @(posedge pipe_clock) begin
        magnitude2 <= magnitude1;
        hard2 <= hard1;
    end

    // Stage 3, order of every pair of flip patterns.
    // The common bits of two patterns cancel, so only the sums of the bits
    // that each has alone are compared. At equal cost the lower symbol value
    // (pattern xor hard bits) comes first.
    generate
        for (first = 0; first < 16; first = first + 1) begin : gen_first
            assign order[17 * first] = 1'b0;
            for (second = first + 1; second < 16; second = second + 1) begin : gen_second
                localparam [3:0] FIRST = nibble(first);
                localparam [3:0] SECOND = nibble(second);
                localparam [3:0] FIRST_ONLY = FIRST & ~SECOND;
                localparam [3:0] SECOND_ONLY = SECOND & ~FIRST;
                wire [5:0] first_cost;
                wire [5:0] second_cost;
                wire       lower_value;
                reg        ahead;
                assign first_cost = cost[6 * FIRST_ONLY +: 6];
                assign second_cost = cost[6 * SECOND_ONLY +: 6];
                assign lower_value = (FIRST ^ hard2) < (SECOND ^ hard2);
                always @(posedge pipe_clock) begin
                    ahead <= (first_cost < second_cost) | ((first_cost == second_cost) & lower_value);
                end
                assign order[16 * first + second] = ahead;
                assign order[16 * second + first] = ~ahead;
            end
        end
    endgenerate

    always @(posedge pipe_clock) begin
        magnitude3 <= magnitude2;
        hard3 <= hard2;
    end

    // Stage 4, rank of each pattern
    generate
        for (pattern = 0; pattern < 16; pattern = pattern + 1) begin : gen_rank
            wire [15:0] ahead_of;
            wire [1:0]  part0;
            wire [1:0]  part1;
            wire [1:0]  part2;
            wire [1:0]  part3;
            wire [1:0]  part4;
            for (other = 0; other < 16; other = other + 1) begin : gen_other
                assign ahead_of[other] = order[16 * other + pattern];
            end
            // Add in a tree, the diagonal bit being 0
            assign part0 = {1'b0, ahead_of[0]} + {1'b0, ahead_of[1]} + {1'b0, ahead_of[2]};
            assign part1 = {1'b0, ahead_of[3]} + {1'b0, ahead_of[4]} + {1'b0, ahead_of[5]};
            assign part2 = {1'b0, ahead_of[6]} + {1'b0, ahead_of[7]} + {1'b0, ahead_of[8]};
            assign part3 = {1'b0, ahead_of[9]} + {1'b0, ahead_of[10]} + {1'b0, ahead_of[11]};
            assign part4 = {1'b0, ahead_of[12]} + {1'b0, ahead_of[13]} + {1'b0, ahead_of[14]};
            assign rank3[4 * pattern +: 4] = (({2'd0, part0} + {2'd0, part1}) + ({2'd0, part2} + {2'd0, part3})) + ({2'd0, part4} + {3'd0, ahead_of[15]});
        end
    endgenerate

    always @(posedge pipe_clock) begin
        rank4 <= rank3;
        magnitude4 <= magnitude3;
        hard4 <= hard3;
    end

    // Stage 5, pattern at each of the first NM ranks
    generate
        for (entry = 0; entry < NM; entry = entry + 1) begin : gen_pick
            localparam [3:0] RANK = nibble(entry);
            wire [15:0] at_rank;
            for (candidate = 0; candidate < 16; candidate = candidate + 1) begin : gen_candidate
                assign at_rank[candidate] = rank4[4 * candidate +: 4] == RANK;
            end
            assign pick4[4 * entry + 3] = |(at_rank & 16'hFF00);
            assign pick4[4 * entry + 2] = |(at_rank & 16'hF0F0);
            assign pick4[4 * entry + 1] = |(at_rank & 16'hCCCC);
            assign pick4[4 * entry] = |(at_rank & 16'hAAAA);
        end
    endgenerate

    always @(posedge pipe_clock) begin
        pick5 <= pick4;
        magnitude5 <= magnitude4;
        hard5 <= hard4;
    end

    // Stage 6, symbol and cost of each entry
    generate
        for (entry = 0; entry < NM; entry = entry + 1) begin : gen_entry
            wire [3:0] flips;
            wire [5:0] term0;
            wire [5:0] term1;
            wire [5:0] term2;
            wire [5:0] term3;
            assign flips = pick5[4 * entry +: 4];
            assign term0 = flips[0] ? {2'd0, magnitude5[3:0]} : 6'd0;
            assign term1 = flips[1] ? {2'd0, magnitude5[7:4]} : 6'd0;
            assign term2 = flips[2] ? {2'd0, magnitude5[11:8]} : 6'd0;
            assign term3 = flips[3] ? {2'd0, magnitude5[15:12]} : 6'd0;
            assign entries5[10 * entry +: 10] = {(term0 + term1) + (term2 + term3), flips ^ hard5};
        end
    endgenerate

    always @(posedge pipe_clock) begin
        entries6 <= entries5;
    end

    assign out_valid = valid6;
    assign out_data = {{(64 - 10 * NM){1'b0}}, entries6};

endmodule
