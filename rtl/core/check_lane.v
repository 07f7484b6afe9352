// Check-node lane

module check_lane #(
    parameter NM = 5
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [1:0]  in_slot,
    input  wire        in_first,
    input  wire [3:0]  in_coefficient,
    input  wire [63:0] in_posterior,
    input  wire [63:0] in_check,
    output reg         out_valid,
    output reg  [1:0]  out_slot,
    output wire [63:0] out_posterior,
    output wire [63:0] out_check,
    output reg         out_changed,
    output reg         out_syndrome_ok
);

    // a message without the LLR of its first entry, which is always 0
    localparam integer MW = 4*NM + 6*(NM-1);
    // a stored edge: message, inverse coefficient and first symbol as read
    localparam integer RW = MW + 8;

    genvar b;
    genvar e;

    wire            subtract_valid;
    wire [1:0]      subtract_slot;
    wire [4*NM-1:0] subtract_symbol;
    wire [6*NM-1:6] subtract_llr;
    wire [3:0]      subtract_inverse;
    wire [3:0]      subtract_first;
    wire [3:0]      subtract_product;
    wire            subtract_last;

    reg  [16:3]     schedule;
    wire [5:0]      node_step;
    wire [3:0]      read_step;
    reg             write_bank;
    reg             node_bank;
    reg             read_bank;
    reg  [3:0]      syndrome;
    reg  [1:0]      syndrome_ok;
    wire [8*RW-1:0] record;

    wire            element_load;
    wire            element_clock;
    reg  [MW-1:0]   node_a;
    reg  [MW-1:0]   node_b;
    wire [MW-1:0]   node_next;
    wire            node_load;
    wire            node_clock;
    reg  [MW-1:0]   node_result;
    wire            held_clock;
    reg  [MW-1:0]   held_result;

    reg  [RW-1:0]   read_record;
    wire            edge_clock;
    reg             edge_valid;
    reg  [1:0]      edge_slot;
    reg             edge_syndrome_ok;
    reg  [RW-1:0]   edge_record;
    wire [4*NM-1:0] check_symbol;
    wire            update_clock;
    reg             update_valid;
    reg  [1:0]      update_slot;
    reg             update_syndrome_ok;
    reg  [4*NM-1:0] update_check_symbol_n;
    reg  [6*NM-1:6] update_check_llr_n;
    wire [4*NM-1:0] new_symbol;
    wire [6*NM-1:6] new_llr;
    wire            new_changed;

    wire            out_clock;
    reg  [4*NM-1:0] out_symbol;
    reg  [6*NM-1:6] out_llr;
    reg  [4*NM-1:0] out_check_symbol;
    reg  [6*NM-1:6] out_check_llr;

    integer n;

    // Subtraction, one edge a cycle

    message_subtract #(
        .NM (NM)
    ) u_subtract (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_slot        (in_slot),
        .in_first       (in_first),
        .in_coefficient (in_coefficient),
        .in_posterior   (in_posterior),
        .in_check       (in_check),
        .result_valid   (subtract_valid),
        .result_slot    (subtract_slot),
        .result_symbol  (subtract_symbol),
        .result_llr     (subtract_llr),
        .result_inverse (subtract_inverse),
        .result_first   (subtract_first),
        .result_product (subtract_product)
    );

    assign subtract_last = subtract_valid & (subtract_slot == 2'd3);

    // Check schedule

    // Bit t is set in cycle T + t, where T is the cycle in which slot 3 arrived. The posterior
    // of edge e is read from its bank in T + 13 + e, the last cycle before the check after next
    // may overwrite it, and the check node runs from T + 10 so that W0 is ready for it.
    always @(posedge clk) begin
        if (reset) begin
            schedule <= 14'd0;
        end else begin
            schedule <= {schedule[15:3], subtract_last};
        end
    end

    assign node_step = schedule[15:10];
    assign read_step = schedule[16:13];

    // The next check is written into the other bank while this one is still being read.
    always @(posedge clk) begin
        if (reset) begin
            write_bank <= 1'b0;
            node_bank <= 1'b0;
            read_bank <= 1'b0;
        end else begin
            write_bank <= write_bank ^ subtract_last;
            node_bank <= node_bank ^ node_step[5];
            read_bank <= read_bank ^ read_step[3];
        end
    end

    // Edge banks

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            for (e = 0; e < 4; e = e + 1) begin : g_edge
                wire          write;
                wire          gated_clock;
                reg  [RW-1:0] stored;

                assign write = subtract_valid & (subtract_slot == e) & (write_bank == b);

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write | reset),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clock)
                );

                always @(posedge gated_clock) begin
                    stored <= {subtract_first, subtract_inverse, subtract_llr, subtract_symbol};
                end

                assign record[RW*(4*b+e) +: RW] = stored;
            end
        end
    endgenerate

    // add up the syndrome of the posteriors as read, and keep its flag with the bank
    always @(posedge clk) begin
        if (subtract_valid) begin
            syndrome <= ((subtract_slot == 2'd0) ? 4'd0 : syndrome) ^ subtract_product;
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < 2; n = n + 1) begin
            if (subtract_last && write_bank == n[0]) begin
                syndrome_ok[n] <= (syndrome ^ subtract_product) == 4'd0;
            end
        end
    end

    // Check node: E23, E01, W0, W1, W2 and W3 in six cycles

    // select the operands of each step
    always @* begin
        node_a = {MW{1'b0}};
        node_b = {MW{1'b0}};
        for (n = 0; n < 2; n = n + 1) begin
            if (node_bank == n[0]) begin
                node_a = node_a | ({MW{node_step[1] | node_step[3]}} & record[RW*(4*n+0) +: MW]);
                node_a = node_a | ({MW{node_step[2]}} & record[RW*(4*n+1) +: MW]);
                node_a = node_a | ({MW{node_step[0]}} & record[RW*(4*n+2) +: MW]);
                node_b = node_b | ({MW{node_step[1]}} & record[RW*(4*n+1) +: MW]);
                node_b = node_b | ({MW{node_step[5]}} & record[RW*(4*n+2) +: MW]);
                node_b = node_b | ({MW{node_step[0] | node_step[4]}} & record[RW*(4*n+3) +: MW]);
            end
        end
        node_a = node_a | ({MW{node_step[4] | node_step[5]}} & held_result);
        node_b = node_b | ({MW{node_step[2] | node_step[3]}} & node_result);
    end

    // Every register of the element belongs to the node stage, so its clock runs only with a step.
    assign element_load = |node_step;

    clock_gate u_element_gate (
        .clk         (clk),
        .enable      (element_load | reset),
        .test_enable (scan_en),
        .gated_clk   (element_clock)
    );

    check_node_element #(
        .NM (NM)
    ) u_node (
        .clk           (element_clock),
        .a_symbol      (node_a[4*NM-1:0]),
        .a_llr         (node_a[MW-1:4*NM]),
        .b_symbol      (node_b[4*NM-1:0]),
        .b_llr         (node_b[MW-1:4*NM]),
        .result_symbol (node_next[4*NM-1:0]),
        .result_llr    (node_next[MW-1:4*NM])
    );

    // Keep E23 for W1, and set E01 aside for W2 and W3. A step's result leaves the element one
    // cycle after the step, so the loads follow the schedule one bit later.
    assign node_load = schedule[11] | (|schedule[16:13]);

    clock_gate u_node_gate (
        .clk         (clk),
        .enable      (node_load | reset),
        .test_enable (scan_en),
        .gated_clk   (node_clock)
    );

    always @(posedge node_clock) begin
        node_result <= node_next;
    end

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (node_step[2] | reset),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
    );

    always @(posedge held_clock) begin
        held_result <= node_next;
    end

    // Posterior update, one edge a cycle

    // read the stored edge
    always @* begin
        read_record = {RW{1'b0}};
        for (n = 0; n < 8; n = n + 1) begin
            if (read_step[n[1:0]] && read_bank == n[2]) begin
                read_record = read_record | record[RW*n +: RW];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            edge_valid <= 1'b0;
            update_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            edge_valid <= |read_step;
            update_valid <= edge_valid;
            out_valid <= update_valid;
        end
    end

    always @(posedge clk) begin
        edge_slot <= {read_step[2] | read_step[3], read_step[1] | read_step[3]};
        edge_syndrome_ok <= syndrome_ok[read_bank];
        update_slot <= edge_slot;
        update_syndrome_ok <= edge_syndrome_ok;
        out_slot <= update_slot;
        out_syndrome_ok <= update_syndrome_ok;
    end

    // gate the message stages on their valid
    clock_gate u_edge_gate (
        .clk         (clk),
        .enable      ((|read_step) | reset),
        .test_enable (scan_en),
        .gated_clk   (edge_clock)
    );

    always @(posedge edge_clock) begin
        edge_record <= read_record;
    end

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (edge_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (update_clock)
    );

    // The posterior update holds only registers of this stage and runs on its clock.
    posterior_update #(
        .NM (NM)
    ) u_update (
        .clk               (update_clock),
        .symbol            (edge_record[4*NM-1:0]),
        .llr               (edge_record[MW-1:4*NM]),
        .inverse           (edge_record[MW+3:MW]),
        .first             (edge_record[MW+7:MW+4]),
        .check_symbol      (node_result[4*NM-1:0]),
        .check_llr         (node_result[MW-1:4*NM]),
        .held_check_symbol (~update_check_symbol_n[4*NM-5:0]),
        .result_symbol     (new_symbol),
        .result_llr        (new_llr),
        .result_changed    (new_changed)
    );

    // return the new check message to its own domain
    generate
        for (e = 0; e < NM; e = e + 1) begin : g_check
            gf_multiply u_multiply (
                .a       (edge_record[MW+3:MW]),
                .b       (node_result[4*e +: 4]),
                .product (check_symbol[4*e +: 4])
            );
        end
    endgenerate

    // Hold the check message inverted for a cycle, for the output and the posterior update.
    // The flip-flops have only an inverted output, so this spares an inverter on every bit.
    always @(posedge update_clock) begin
        update_check_symbol_n <= ~check_symbol;
        update_check_llr_n <= ~node_result[MW-1:4*NM];
    end

    // Output registers

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (update_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
    );

    always @(posedge out_clock) begin
        out_symbol <= new_symbol;
        out_llr <= new_llr;
        out_changed <= new_changed;
        out_check_symbol <= ~update_check_symbol_n;
        out_check_llr <= ~update_check_llr_n;
    end

    // pack both messages
    generate
        for (e = 0; e < NM; e = e + 1) begin : g_pack
            assign out_posterior[10*e +: 4] = out_symbol[4*e +: 4];
            assign out_check[10*e +: 4] = out_check_symbol[4*e +: 4];
            if (e == 0) begin : g_first
                assign out_posterior[9:4] = 6'd0;
                assign out_check[9:4] = 6'd0;
            end else begin : g_other
                assign out_posterior[10*e+4 +: 6] = out_llr[6*e +: 6];
                assign out_check[10*e+4 +: 6] = out_check_llr[6*e +: 6];
            end
        end
    endgenerate

    assign out_posterior[63:10*NM] = {(64-10*NM){1'b0}};
    assign out_check[63:10*NM] = {(64-10*NM){1'b0}};

endmodule
