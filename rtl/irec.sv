// IREC top level

module irec #(
  parameter int TRANSFORM_POINTS = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [35:0]  coef_data,
  input  logic [1:0]   coef_slots,
  input  logic [2:0]   coef_block,
  input  logic         coef_block_end,
  input  logic         coef_mb_start,
  input  logic [31:0]  coef_header,

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [79:0]  smp_data,
  output logic [15:0]  smp_tag,

  input  logic         fetch_w_valid,
  input  logic [15:0]  fetch_w_tag,
  input  logic [127:0] fetch_w_data,
  output logic         fetch_w_credit,
  output logic         fetch_e_valid,
  output logic [15:0]  fetch_e_tag,
  output logic [127:0] fetch_e_data,
  input  logic         fetch_e_credit,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  // Scan is inserted in the layout flow, which drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;

  logic         cfg_req;
  logic         cfg_ack;
  logic [11:0]  cfg_width;
  logic [1:0]   cfg_mode;
  logic [7:0]   mb_cols;
  logic         overlap_en;
  logic         hsmooth;

  logic         bist_req;
  logic         bist_ans;
  logic         bist_grant;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic         bist_fail_any;
  logic [9:0]   bist_result;
  logic [9:0]   bist_fail;
  logic         bist_mode;
  logic         bist_access;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic         bist_value;
  logic         bist_check;
  logic         bist_clear;

  logic         core_busy;
  logic         back_idle;
  logic         front_idle;
  logic         xform_idle;
  logic         overlap_idle;
  logic         fmt_idle;

  logic         beat_valid;
  logic         beat_ready;
  logic [35:0]  beat_data;
  logic [1:0]   beat_slots;
  logic [2:0]   beat_block;
  logic         beat_block_end;
  logic [31:0]  beat_header;
  logic         header_valid;
  logic [31:0]  header_next;
  logic         header_take;
  logic         end_request;

  logic         row_valid;
  logic         row_ready;
  logic [95:0]  row_coef;
  logic [2:0]   row_index;
  logic [2:0]   row_block;
  logic [1:0]   row_ttype;
  logic [4:0]   row_info;
  logic         row_end;

  logic         res_valid;
  logic         res_ready;
  logic [79:0]  res_data;
  logic [2:0]   res_index;
  logic [2:0]   res_block;
  logic [4:0]   res_info;
  logic         res_end;

  logic         out_valid;
  logic         out_ready;
  logic [79:0]  out_data;
  logic [15:0]  out_tag;

  logic [3:0]   pram_req;
  logic [3:0]   pram_write;
  logic [31:0]  pram_addr;
  logic [255:0] pram_wdata;
  logic [255:0] pram_rdata;

  logic         oram_req;
  logic         oram_write;
  logic [7:0]   oram_addr;
  logic [383:0] oram_wdata;
  logic [383:0] oram_rdata;

  // Reset synchronizers
  irec_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  irec_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // Fetch bus stages
  irec_fetch_pipe u_fetch_pipe (
    .clk            (clk_core),
    .fetch_w_valid  (fetch_w_valid),
    .fetch_w_tag    (fetch_w_tag),
    .fetch_w_data   (fetch_w_data),
    .fetch_w_credit (fetch_w_credit),
    .fetch_e_valid  (fetch_e_valid),
    .fetch_e_tag    (fetch_e_tag),
    .fetch_e_data   (fetch_e_data),
    .fetch_e_credit (fetch_e_credit)
  );

  // Register file
  irec_apb u_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .cfg_width         (cfg_width),
    .cfg_mode          (cfg_mode),
    .cfg_req_async     (cfg_req),
    .cfg_ack           (cfg_ack),
    .bist_req          (bist_req),
    .bist_ans_async    (bist_ans),
    .bist_grant_async  (bist_grant),
    .core_reset_async  (~core_rst_n),
    .busy_async        (core_busy),
    .bist_run_async    (bist_running),
    .bist_done_async   (bist_done),
    .bist_fail_async   (bist_fail_any),
    .bist_result_async (bist_result)
  );

  // Link input and core control
  irec_coef_in u_coef_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_slots     (coef_slots),
    .coef_block     (coef_block),
    .coef_block_end (coef_block_end),
    .coef_mb_start  (coef_mb_start),
    .coef_header    (coef_header),
    .cfg_req        (cfg_req),
    .cfg_ack_async  (cfg_ack),
    .cfg_width_apb  (cfg_width),
    .cfg_mode_apb   (cfg_mode),
    .mb_cols        (mb_cols),
    .overlap_en     (overlap_en),
    .hsmooth        (hsmooth),
    .bist_req_async (bist_req),
    .bist_ans       (bist_ans),
    .bist_grant     (bist_grant),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .back_idle      (back_idle),
    .core_busy      (core_busy),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_slots     (beat_slots),
    .beat_block     (beat_block),
    .beat_block_end (beat_block_end),
    .beat_header    (beat_header),
    .header_valid   (header_valid),
    .header_next    (header_next),
    .header_take    (header_take),
    .end_request    (end_request),
    .front_idle     (front_idle)
  );

  // Inverse scan, prediction and dequantization
  irec_pred u_pred (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .mb_cols        (mb_cols),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_slots     (beat_slots),
    .beat_block     (beat_block),
    .beat_block_end (beat_block_end),
    .beat_header    (beat_header),
    .header_valid   (header_valid),
    .header_next    (header_next),
    .header_take    (header_take),
    .end_request    (end_request),
    .front_idle     (front_idle),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_coef       (row_coef),
    .row_index      (row_index),
    .row_block      (row_block),
    .row_ttype      (row_ttype),
    .row_info       (row_info),
    .row_end        (row_end),
    .pram_req       (pram_req),
    .pram_write     (pram_write),
    .pram_addr      (pram_addr),
    .pram_wdata     (pram_wdata),
    .pram_rdata     (pram_rdata)
  );

  // Inverse transform
  irec_xform #(
    .TRANSFORM_POINTS (TRANSFORM_POINTS)
  ) u_xform (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .row_valid (row_valid),
    .row_ready (row_ready),
    .row_coef  (row_coef),
    .row_index (row_index),
    .row_block (row_block),
    .row_ttype (row_ttype),
    .row_info  (row_info),
    .row_end   (row_end),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_index (res_index),
    .res_block (res_block),
    .res_info  (res_info),
    .res_end   (res_end),
    .idle      (xform_idle)
  );

  // Overlap smoother
  irec_overlap u_overlap (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_index  (res_index),
    .res_block  (res_block),
    .res_info   (res_info),
    .res_end    (res_end),
    .mb_cols    (mb_cols),
    .overlap_en (overlap_en),
    .hsmooth    (hsmooth),
    .oram_req   (oram_req),
    .oram_write (oram_write),
    .oram_addr  (oram_addr),
    .oram_wdata (oram_wdata),
    .oram_rdata (oram_rdata),
    .beat_valid (out_valid),
    .beat_ready (out_ready),
    .beat_data  (out_data),
    .beat_tag   (out_tag),
    .idle       (overlap_idle)
  );

  // Output formatter
  irec_fmt u_fmt (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .beat_valid (out_valid),
    .beat_ready (out_ready),
    .beat_data  (out_data),
    .beat_tag   (out_tag),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .idle       (fmt_idle)
  );

  assign back_idle = xform_idle & overlap_idle & fmt_idle;

  // Memory BIST controller
  irec_bist u_bist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .start      (bist_start),
    .running    (bist_running),
    .done       (bist_done),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .fail       (bist_fail),
    .result     (bist_result),
    .fail_any   (bist_fail_any)
  );

  // Above-row prediction memories
  irec_sram #(.STAGES(1)) u_pred_ram_0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (pram_req[0]),
    .write      (pram_write[0]),
    .addr       (pram_addr[7:0]),
    .wdata      (pram_wdata[63:0]),
    .rdata      (pram_rdata[63:0]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  irec_sram #(.STAGES(1)) u_pred_ram_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (pram_req[1]),
    .write      (pram_write[1]),
    .addr       (pram_addr[15:8]),
    .wdata      (pram_wdata[127:64]),
    .rdata      (pram_rdata[127:64]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  irec_sram #(.STAGES(1)) u_pred_ram_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (pram_req[2]),
    .write      (pram_write[2]),
    .addr       (pram_addr[23:16]),
    .wdata      (pram_wdata[191:128]),
    .rdata      (pram_rdata[191:128]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  irec_sram #(.STAGES(1)) u_pred_ram_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (pram_req[3]),
    .write      (pram_write[3]),
    .addr       (pram_addr[31:24]),
    .wdata      (pram_wdata[255:192]),
    .rdata      (pram_rdata[255:192]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  // Held-line memories
  // One extra stage each way on all six, because u_ovl_ram_5 sits in the west
  // column and the six must keep one latency.
  irec_sram #(.STAGES(1)) u_ovl_ram_0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (oram_req),
    .write      (oram_write),
    .addr       (oram_addr),
    .wdata      (oram_wdata[63:0]),
    .rdata      (oram_rdata[63:0]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  irec_sram #(.STAGES(1)) u_ovl_ram_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (oram_req),
    .write      (oram_write),
    .addr       (oram_addr),
    .wdata      (oram_wdata[127:64]),
    .rdata      (oram_rdata[127:64]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5])
  );

  irec_sram #(.STAGES(1)) u_ovl_ram_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (oram_req),
    .write      (oram_write),
    .addr       (oram_addr),
    .wdata      (oram_wdata[191:128]),
    .rdata      (oram_rdata[191:128]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[6])
  );

  irec_sram #(.STAGES(1)) u_ovl_ram_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (oram_req),
    .write      (oram_write),
    .addr       (oram_addr),
    .wdata      (oram_wdata[255:192]),
    .rdata      (oram_rdata[255:192]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7])
  );

  irec_sram #(.STAGES(1)) u_ovl_ram_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (oram_req),
    .write      (oram_write),
    .addr       (oram_addr),
    .wdata      (oram_wdata[319:256]),
    .rdata      (oram_rdata[319:256]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[8])
  );

  irec_sram #(.STAGES(1)) u_ovl_ram_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req        (oram_req),
    .write      (oram_write),
    .addr       (oram_addr),
    .wdata      (oram_wdata[383:320]),
    .rdata      (oram_rdata[383:320]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[9])
  );

  // Scan outputs, driven once the chains are stitched
  assign scan_out = '0;

endmodule
