// Input register slice

module input_slice (
    input  wire         clk,
    input  wire         reset,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire         in_first,
    input  wire [159:0] in_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire         out_first,
    output wire [159:0] out_data
);

    reg          ready;
    reg  [159:0] pin_data;
    reg          pin_first;
    reg          pin_arrived;
    reg          pin_held;
    reg  [159:0] skid_data;
    reg          skid_first;
    reg          skid_valid;

    wire         pin_valid;

    // Refuse beats while the reset is applied.
    // The ready register falls only at the edge at which the reset acts, so
    // without the gate the pins could take a beat in the cycle before it.
    assign in_ready = ready & ~reset;

    // Flag a beat taken at the pins.
    // This flop has no reset so that in_valid meets a single gate. in_ready
    // is 0 while the reset is applied, which clears the flag.
    always @(posedge clk) begin
        pin_arrived <= in_valid & in_ready;
    end

    // Load the pin register while the queue was ready.
    // The reset gate is left out here, so that the pin's gate drives only
    // the pin and the arrival flag.
    always @(posedge clk) begin
        if (ready) begin
            pin_data <= in_data;
            pin_first <= in_first;
        end
    end

    assign pin_valid = pin_arrived | pin_held;

    // Move the beats.
    // ready is the queue's ready of the previous cycle, so the skid entry
    // is empty whenever the pins take a beat. A beat that the queue refuses
    // goes to the skid entry, and the pin register keeps the one beat that
    // may still arrive before ready falls.
    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
            skid_valid <= 1'b0;
            pin_held <= 1'b0;
        end else begin
            ready <= out_ready;
            skid_valid <= ~out_ready & (skid_valid | pin_valid);
            pin_held <= skid_valid & pin_valid;
        end
    end

    // Follow the pin register while the skid entry is empty
    always @(posedge clk) begin
        if (~skid_valid) begin
            skid_data <= pin_data;
            skid_first <= pin_first;
        end
    end

    // Offer the older beat first
    assign out_valid = skid_valid | pin_valid;
    assign out_first = skid_valid ? skid_first : pin_first;
    assign out_data = skid_valid ? skid_data : pin_data;

endmodule
