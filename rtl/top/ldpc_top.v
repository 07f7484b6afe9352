// Ennis-LDPC top

module ldpc_top (
    input  wire         clk_dec,
    input  wire         clk_tx,
    input  wire         clk_reg,
    input  wire         rst_dec_n,
    input  wire         rst_tx_n,
    input  wire         rst_reg_n,

    input  wire         llr_valid,
    output wire         llr_ready,
    input  wire         llr_first,
    input  wire [159:0] llr_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_data,
    output wire         out_last,
    output wire         out_fail,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire [255:0] tx_in,
    output wire [255:0] tx_out,

    input  wire         scan_en,
    input  wire         scan_mode,
    // Chains 16 to 19 are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0]  scan_out
);

    // Resets
    wire reset_dec;
    wire reset_tx;
    wire reset_reg;
    reg  core_reset_stage1;
    reg  core_reset_stage2;
    wire core_rst_n;
    reg  [15:0] scan_in_stage;
    reg  [15:0] scan_out_stage;
    wire [15:0] partition_scan_out;

    reset_sync u_rst_dec (
        .clk       (clk_dec),
        .rst_in_n  (rst_dec_n),
        .test_mode (scan_mode),
        .reset     (reset_dec)
    );

    reset_sync u_rst_tx (
        .clk       (clk_tx),
        .rst_in_n  (rst_tx_n),
        .test_mode (scan_mode),
        .reset     (reset_tx)
    );

    reset_sync u_rst_reg (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (scan_mode),
        .reset     (reset_reg)
    );

    // Delay the core reset by two stages
    always @(posedge clk_dec) begin
        core_reset_stage1 <= reset_dec;
        core_reset_stage2 <= core_reset_stage1;
    end

    assign core_rst_n = ~core_reset_stage2;

    // Sample pass-through
    sample_pipe u_sample_pipe (
        .clk      (clk_tx),
        .reset    (reset_tx),
        .data_in  (tx_in),
        .data_out (tx_out)
    );

    // Register crossing
    wire         port_request;
    wire         port_we;
    wire [15:0]  port_address;
    wire [31:0]  port_write_data;
    wire         file_acknowledge;
    wire [31:0]  file_read_data;
    wire [3:0]   queued;
    wire [4:0]   slots_used;
    wire [3:0]   cfg_req;
    wire         cfg_we;
    wire [9:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_ack;
    wire [127:0] cfg_rdata;

    register_port u_register_port (
        .clk         (clk_reg),
        .reset       (reset_reg),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .request     (port_request),
        .we          (port_we),
        .address     (port_address),
        .write_data  (port_write_data),
        .acknowledge (file_acknowledge),
        .read_data   (file_read_data)
    );

    register_file u_register_file (
        .clk         (clk_dec),
        .reset       (reset_dec),
        .request     (port_request),
        .we          (port_we),
        .address     (port_address),
        .write_data  (port_write_data),
        .acknowledge (file_acknowledge),
        .read_data   (file_read_data),
        .queued      (queued),
        .slots_used  (slots_used),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata)
    );

    // Register the LLR input at its pins.
    // The queue's gather registers spread over the north band, so every
    // input bit meets a slice register first and llr_ready leaves from one.
    wire         slice_valid;
    wire         slice_ready;
    wire         slice_first;
    wire [159:0] slice_data;

    input_slice u_input_slice (
        .clk       (clk_dec),
        .reset     (reset_dec),
        .in_valid  (llr_valid),
        .in_ready  (llr_ready),
        .in_first  (llr_first),
        .in_data   (llr_data),
        .out_valid (slice_valid),
        .out_ready (slice_ready),
        .out_first (slice_first),
        .out_data  (slice_data)
    );

    // Input queue and conversion
    wire         available;
    wire [7:0]   read_base;
    wire         read_request;
    wire [7:0]   read_address;
    wire         read_grant;
    wire [479:0] row_data;
    wire         slot_release;
    wire         message_valid;
    wire         message_ready;
    wire [63:0]  message_data;

    llr_queue u_llr_queue (
        .clk          (clk_dec),
        .reset        (reset_dec),
        .scan_en      (scan_en),
        .llr_valid    (slice_valid),
        .llr_ready    (slice_ready),
        .llr_first    (slice_first),
        .llr_data     (slice_data),
        .available    (available),
        .read_base    (read_base),
        .read_request (read_request),
        .read_address (read_address),
        .read_grant   (read_grant),
        .row_data     (row_data),
        .slot_release (slot_release),
        .queued       (queued)
    );

    symbol_converter u_symbol_converter (
        .clk          (clk_dec),
        .reset        (reset_dec),
        .scan_en      (scan_en),
        .available    (available),
        .read_base    (read_base),
        .read_request (read_request),
        .read_address (read_address),
        .read_grant   (read_grant),
        .row_data     (row_data),
        .slot_release (slot_release),
        .out_valid    (message_valid),
        .out_ready    (message_ready),
        .out_data     (message_data)
    );

    // Dispatch to the cores
    wire [3:0]   ch_ready;
    wire [3:0]   ch_valid;
    wire [63:0]  ch_data;
    wire [15:0]  slot_head;
    wire [3:0]   slot_pop;
    wire         slot_done;

    dispatcher u_dispatcher (
        .clk        (clk_dec),
        .reset      (reset_dec),
        .in_valid   (message_valid),
        .in_ready   (message_ready),
        .in_data    (message_data),
        .ch_ready   (ch_ready),
        .ch_valid   (ch_valid),
        .ch_data    (ch_data),
        .slot_head  (slot_head),
        .slot_pop   (slot_pop),
        .slot_done  (slot_done),
        .slots_used (slots_used)
    );

    // Decoder cores
    wire [3:0]   hd_valid;
    wire [3:0]   hd_ready;
    wire [255:0] hd_data;
    wire [3:0]   hd_last;
    wire [3:0]   hd_fail;
    // The revision pins of the cores are left for later changes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   eco_out;
    /* verilator lint_on UNUSEDSIGNAL */

    ldpc_core u_core0 (
        .clk_dec   (clk_dec),
        .rst_n     (core_rst_n),
        .ch_valid  (ch_valid[0]),
        .ch_ready  (ch_ready[0]),
        .ch_data   (ch_data),
        .hd_valid  (hd_valid[0]),
        .hd_ready  (hd_ready[0]),
        .hd_data   (hd_data[63:0]),
        .hd_last   (hd_last[0]),
        .hd_fail   (hd_fail[0]),
        .cfg_req   (cfg_req[0]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[0]),
        .cfg_rdata (cfg_rdata[31:0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in_stage[3:0]),
        .scan_out  (partition_scan_out[3:0]),
        .eco_in    (2'b00),
        .eco_out   (eco_out[1:0])
    );

    ldpc_core u_core1 (
        .clk_dec   (clk_dec),
        .rst_n     (core_rst_n),
        .ch_valid  (ch_valid[1]),
        .ch_ready  (ch_ready[1]),
        .ch_data   (ch_data),
        .hd_valid  (hd_valid[1]),
        .hd_ready  (hd_ready[1]),
        .hd_data   (hd_data[127:64]),
        .hd_last   (hd_last[1]),
        .hd_fail   (hd_fail[1]),
        .cfg_req   (cfg_req[1]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[1]),
        .cfg_rdata (cfg_rdata[63:32]),
        .scan_en   (scan_en),
        .scan_in   (scan_in_stage[7:4]),
        .scan_out  (partition_scan_out[7:4]),
        .eco_in    (2'b00),
        .eco_out   (eco_out[3:2])
    );

    ldpc_core u_core2 (
        .clk_dec   (clk_dec),
        .rst_n     (core_rst_n),
        .ch_valid  (ch_valid[2]),
        .ch_ready  (ch_ready[2]),
        .ch_data   (ch_data),
        .hd_valid  (hd_valid[2]),
        .hd_ready  (hd_ready[2]),
        .hd_data   (hd_data[191:128]),
        .hd_last   (hd_last[2]),
        .hd_fail   (hd_fail[2]),
        .cfg_req   (cfg_req[2]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[2]),
        .cfg_rdata (cfg_rdata[95:64]),
        .scan_en   (scan_en),
        .scan_in   (scan_in_stage[11:8]),
        .scan_out  (partition_scan_out[11:8]),
        .eco_in    (2'b00),
        .eco_out   (eco_out[5:4])
    );

    ldpc_core u_core3 (
        .clk_dec   (clk_dec),
        .rst_n     (core_rst_n),
        .ch_valid  (ch_valid[3]),
        .ch_ready  (ch_ready[3]),
        .ch_data   (ch_data),
        .hd_valid  (hd_valid[3]),
        .hd_ready  (hd_ready[3]),
        .hd_data   (hd_data[255:192]),
        .hd_last   (hd_last[3]),
        .hd_fail   (hd_fail[3]),
        .cfg_req   (cfg_req[3]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack[3]),
        .cfg_rdata (cfg_rdata[127:96]),
        .scan_en   (scan_en),
        .scan_in   (scan_in_stage[15:12]),
        .scan_out  (partition_scan_out[15:12]),
        .eco_in    (2'b00),
        .eco_out   (eco_out[7:6])
    );

    // Collect and order the decoded words
    wire         buffer_valid;
    wire         buffer_ready;
    wire [63:0]  buffer_data;
    wire         buffer_last;
    wire         buffer_fail;

    output_buffer u_output_buffer (
        .clk       (clk_dec),
        .reset     (reset_dec),
        .scan_en   (scan_en),
        .hd_valid  (hd_valid),
        .hd_ready  (hd_ready),
        .hd_data   (hd_data),
        .hd_last   (hd_last),
        .hd_fail   (hd_fail),
        .slot_head (slot_head),
        .slot_pop  (slot_pop),
        .slot_done (slot_done),
        .out_valid (buffer_valid),
        .out_ready (buffer_ready),
        .out_data  (buffer_data),
        .out_last  (buffer_last),
        .out_fail  (buffer_fail)
    );

    // Register the output interface at the south pins.
    // The buffer lies in the north band, so neither out_ready nor the
    // buffer's outputs may reach a port without a register between.
    output_slice u_output_slice (
        .clk       (clk_dec),
        .reset     (reset_dec),
        .in_valid  (buffer_valid),
        .in_ready  (buffer_ready),
        .in_data   (buffer_data),
        .in_last   (buffer_last),
        .in_fail   (buffer_fail),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_fail  (out_fail)
    );

    // Register the partitions' scan ports at the south pins.
    // Chains 0 to 15 run through the partitions, up to 420 um from the scan
    // pins, so each gets one register at its input pin and one at its output
    // pin. Both load at every edge, in every mode, and lengthen the chain by two.
    always @(posedge clk_dec) begin
        scan_in_stage <= scan_in[15:0];
        scan_out_stage <= partition_scan_out;
    end

    assign scan_out[15:0] = scan_out_stage;

    // Top chains, stitched after placement
    assign scan_out[19:16] = 4'd0;

endmodule
