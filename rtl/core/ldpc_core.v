// Decoder core
module ldpc_core #(
    parameter NM = 5
) (
    input  wire        clk_dec,
    input  wire        rst_n,

    // Channel messages
    input  wire        ch_valid,
    output wire        ch_ready,
    input  wire [63:0] ch_data,

    // Decoded words
    output wire        hd_valid,
    input  wire        hd_ready,
    output wire [63:0] hd_data,
    output wire        hd_last,
    output wire        hd_fail,

    // Configuration
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [9:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    // Test and revisions
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  scan_in,
    input  wire [1:0]  eco_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out,
    output wire [1:0]  eco_out
);

    // The chains are stitched after placement
    assign scan_out = 4'd0;
    assign eco_out = 2'd0;

    // Reset
    reg reset;

    always @(posedge clk_dec) begin
        reset <= ~rst_n;
    end

    // Settings
    wire         enable;
    wire         early_stop;
    wire [3:0]   max_iterations;
    wire [3:0]   gap;
    wire [223:0] schedule_table;

    // Read command
    wire         read_valid;
    wire [63:0]  read_address;
    wire         read_half;
    wire [1:0]   read_rotate;
    wire [1:0]   read_slot;
    wire [3:0]   read_coefficient;
    wire         read_first;
    wire [511:0] read_data;

    // Lane inputs and outputs
    wire         lane_valid;
    wire [1:0]   lane_slot;
    wire         lane_first;
    wire [3:0]   lane_coefficient;
    wire [255:0] lane_posterior;
    wire [255:0] lane_check;
    // Lanes 1 to 3 run in step with lane 0, so only its valid and slot are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   out_valid;
    wire [7:0]   out_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [255:0] out_posterior;
    wire [255:0] out_check;
    wire [3:0]   out_changed;
    wire [3:0]   out_syndrome_ok;

    // Write tags and writes
    wire [2:0]   tag_column;
    wire [5:0]   tag_base;
    wire [7:0]   tag_check_word;
    wire         tag_region;
    wire         tag_last;
    wire         write_valid;
    wire         write_passed;
    wire         write_drop;
    wire [63:0]  write_address;
    wire [511:0] write_data;
    wire [2:0]   write_column;
    wire         write_last;
    wire         write_changed;
    wire         write_syndrome_ok;

    // Flow control and region handshakes
    wire         spill_block;
    wire         spill_empty;
    wire         load_begin;
    wire         load_end;
    wire         load_end_region;
    wire         load_region;
    wire         load_free;
    wire         load_request;
    wire [7:0]   load_word;
    wire [511:0] load_data;
    wire         load_grant;
    wire         unload_end;
    wire         unload_pending;
    wire         unload_region;
    wire         unload_fail;
    wire         unload_request;
    wire [7:0]   unload_word;
    wire         unload_grant;

    // Status
    wire         regions_free;
    wire         loader_idle;
    wire         unloader_idle;
    wire         iteration_strobe;
    wire [15:0]  iteration_cycles;
    wire         decode_done;
    wire         decode_fail;
    wire         idle;

    assign idle = regions_free & loader_idle & unloader_idle & spill_empty;

    // Bank pins
    wire [7:0]   bank_enable;
    wire [7:0]   bank_write;
    wire [63:0]  bank_word;
    wire [511:0] bank_write_data;
    wire [511:0] bank_read_data;

    core_regs u_regs (
        .clk              (clk_dec),
        .reset            (reset),
        .scan_en          (scan_en),
        .cfg_req          (cfg_req),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .idle             (idle),
        .iteration_strobe (iteration_strobe),
        .iteration_cycles (iteration_cycles),
        .decode_done      (decode_done),
        .decode_fail      (decode_fail),
        .enable           (enable),
        .early_stop       (early_stop),
        .max_iterations   (max_iterations),
        .gap              (gap),
        .schedule_table   (schedule_table)
    );

    layer_sequencer u_sequencer (
        .clk               (clk_dec),
        .reset             (reset),
        .early_stop        (early_stop),
        .max_iterations    (max_iterations),
        .gap               (gap),
        .schedule_table    (schedule_table),
        .spill_block       (spill_block),
        .write_next        (out_valid[0]),
        .write_valid       (write_valid),
        .write_passed      (write_passed),
        .write_column      (write_column),
        .write_last        (write_last),
        .write_changed     (write_changed),
        .write_syndrome_ok (write_syndrome_ok),
        .write_drop        (write_drop),
        .read_valid        (read_valid),
        .read_address      (read_address),
        .read_half         (read_half),
        .read_rotate       (read_rotate),
        .read_slot         (read_slot),
        .read_coefficient  (read_coefficient),
        .read_first        (read_first),
        .tag_column        (tag_column),
        .tag_base          (tag_base),
        .tag_check_word    (tag_check_word),
        .tag_region        (tag_region),
        .tag_last          (tag_last),
        .load_begin        (load_begin),
        .load_end          (load_end),
        .load_end_region   (load_end_region),
        .load_region       (load_region),
        .load_free         (load_free),
        .unload_end        (unload_end),
        .unload_pending    (unload_pending),
        .unload_region     (unload_region),
        .unload_fail       (unload_fail),
        .regions_free      (regions_free),
        .iteration_strobe  (iteration_strobe),
        .iteration_cycles  (iteration_cycles),
        .decode_done       (decode_done),
        .decode_fail       (decode_fail)
    );

    spill_buffer u_spill_buffer (
        .clk             (clk_dec),
        .reset           (reset),
        .scan_en         (scan_en),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_next      (out_valid[0]),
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

    // Banks
    bank_sram u_bank0 (
        .clk        (clk_dec),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_word[7:0]),
        .write_data (bank_write_data[63:0]),
        .read_data  (bank_read_data[63:0])
    );

    bank_sram u_bank1 (
        .clk        (clk_dec),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_word[15:8]),
        .write_data (bank_write_data[127:64]),
        .read_data  (bank_read_data[127:64])
    );

    bank_sram u_bank2 (
        .clk        (clk_dec),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_word[23:16]),
        .write_data (bank_write_data[191:128]),
        .read_data  (bank_read_data[191:128])
    );

    bank_sram u_bank3 (
        .clk        (clk_dec),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_word[31:24]),
        .write_data (bank_write_data[255:192]),
        .read_data  (bank_read_data[255:192])
    );

    bank_sram u_bank4 (
        .clk        (clk_dec),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_word[39:32]),
        .write_data (bank_write_data[319:256]),
        .read_data  (bank_read_data[319:256])
    );

    bank_sram u_bank5 (
        .clk        (clk_dec),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_word[47:40]),
        .write_data (bank_write_data[383:320]),
        .read_data  (bank_read_data[383:320])
    );

    bank_sram u_bank6 (
        .clk        (clk_dec),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_word[55:48]),
        .write_data (bank_write_data[447:384]),
        .read_data  (bank_read_data[447:384])
    );

    bank_sram u_bank7 (
        .clk        (clk_dec),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_word[63:56]),
        .write_data (bank_write_data[511:448]),
        .read_data  (bank_read_data[511:448])
    );

    read_shifter u_read_shifter (
        .clk              (clk_dec),
        .reset            (reset),
        .read_valid       (read_valid),
        .read_half        (read_half),
        .read_rotate      (read_rotate),
        .read_slot        (read_slot),
        .read_coefficient (read_coefficient),
        .read_first       (read_first),
        .read_data        (read_data),
        .lane_valid       (lane_valid),
        .lane_slot        (lane_slot),
        .lane_first       (lane_first),
        .lane_coefficient (lane_coefficient),
        .lane_posterior   (lane_posterior),
        .lane_check       (lane_check)
    );

    // Lanes
    check_lane #(
        .NM (NM)
    ) u_lane0 (
        .clk             (clk_dec),
        .reset           (reset),
        .scan_en         (scan_en),
        .in_valid        (lane_valid),
        .in_slot         (lane_slot),
        .in_first        (lane_first),
        .in_coefficient  (lane_coefficient),
        .in_posterior    (lane_posterior[63:0]),
        .in_check        (lane_check[63:0]),
        .out_valid       (out_valid[0]),
        .out_slot        (out_slot[1:0]),
        .out_posterior   (out_posterior[63:0]),
        .out_check       (out_check[63:0]),
        .out_changed     (out_changed[0]),
        .out_syndrome_ok (out_syndrome_ok[0])
    );

    check_lane #(
        .NM (NM)
    ) u_lane1 (
        .clk             (clk_dec),
        .reset           (reset),
        .scan_en         (scan_en),
        .in_valid        (lane_valid),
        .in_slot         (lane_slot),
        .in_first        (lane_first),
        .in_coefficient  (lane_coefficient),
        .in_posterior    (lane_posterior[127:64]),
        .in_check        (lane_check[127:64]),
        .out_valid       (out_valid[1]),
        .out_slot        (out_slot[3:2]),
        .out_posterior   (out_posterior[127:64]),
        .out_check       (out_check[127:64]),
        .out_changed     (out_changed[1]),
        .out_syndrome_ok (out_syndrome_ok[1])
    );

    check_lane #(
        .NM (NM)
    ) u_lane2 (
        .clk             (clk_dec),
        .reset           (reset),
        .scan_en         (scan_en),
        .in_valid        (lane_valid),
        .in_slot         (lane_slot),
        .in_first        (lane_first),
        .in_coefficient  (lane_coefficient),
        .in_posterior    (lane_posterior[191:128]),
        .in_check        (lane_check[191:128]),
        .out_valid       (out_valid[2]),
        .out_slot        (out_slot[5:4]),
        .out_posterior   (out_posterior[191:128]),
        .out_check       (out_check[191:128]),
        .out_changed     (out_changed[2]),
        .out_syndrome_ok (out_syndrome_ok[2])
    );

    check_lane #(
        .NM (NM)
    ) u_lane3 (
        .clk             (clk_dec),
        .reset           (reset),
        .scan_en         (scan_en),
        .in_valid        (lane_valid),
        .in_slot         (lane_slot),
        .in_first        (lane_first),
        .in_coefficient  (lane_coefficient),
        .in_posterior    (lane_posterior[255:192]),
        .in_check        (lane_check[255:192]),
        .out_valid       (out_valid[3]),
        .out_slot        (out_slot[7:6]),
        .out_posterior   (out_posterior[255:192]),
        .out_check       (out_check[255:192]),
        .out_changed     (out_changed[3]),
        .out_syndrome_ok (out_syndrome_ok[3])
    );

    write_shifter u_write_shifter (
        .clk               (clk_dec),
        .reset             (reset),
        .lane_valid        (out_valid[0]),
        .lane_slot         (out_slot[1:0]),
        .lane_posterior    (out_posterior),
        .lane_check        (out_check),
        .lane_changed      (out_changed),
        .lane_syndrome_ok  (out_syndrome_ok),
        .tag_column        (tag_column),
        .tag_base          (tag_base),
        .tag_check_word    (tag_check_word),
        .tag_region        (tag_region),
        .tag_last          (tag_last),
        .drop              (write_drop),
        .write_valid       (write_valid),
        .write_passed      (write_passed),
        .write_address     (write_address),
        .write_data        (write_data),
        .write_column      (write_column),
        .write_last        (write_last),
        .write_changed     (write_changed),
        .write_syndrome_ok (write_syndrome_ok)
    );

    codeword_loader u_loader (
        .clk          (clk_dec),
        .reset        (reset),
        .scan_en      (scan_en),
        .ch_valid     (ch_valid),
        .ch_data      (ch_data),
        .ch_ready     (ch_ready),
        .enable       (enable),
        .region_free  (load_free),
        .region       (load_region),
        .load_begin   (load_begin),
        .load_end     (load_end),
        .load_region  (load_end_region),
        .idle         (loader_idle),
        .load_request (load_request),
        .load_word    (load_word),
        .load_data    (load_data),
        .load_grant   (load_grant)
    );

    decision_unloader u_unloader (
        .clk            (clk_dec),
        .reset          (reset),
        .unload_pending (unload_pending),
        .unload_region  (unload_region),
        .unload_fail    (unload_fail),
        .unload_end     (unload_end),
        .idle           (unloader_idle),
        .unload_request (unload_request),
        .unload_word    (unload_word),
        .unload_grant   (unload_grant),
        .read_symbols   ({read_data[195:192], read_data[131:128], read_data[67:64], read_data[3:0]}),
        .hd_valid       (hd_valid),
        .hd_data        (hd_data),
        .hd_last        (hd_last),
        .hd_fail        (hd_fail),
        .hd_ready       (hd_ready)
    );

endmodule
