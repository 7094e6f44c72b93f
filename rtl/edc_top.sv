// Chimborazo-EDC top level

module edc_top
  import edc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,
  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reject an unsupported lane count at elaboration
  if (LANES != 4 && LANES != 2) begin : g_bad_lanes
    lanes_must_be_2_or_4 u_bad ();
  end

  // Resets
  logic core_rst_n;
  logic reg_side_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_side_rst_n)
  );

  // Settings and status signals
  cfg_t         cfg;
  cfg_t         cfg_staging;
  logic         cfg_req;
  logic         cfg_ack;
  logic         reload_req;
  logic         snap_req;
  logic         snap_ack;
  logic [191:0] snap_counts;
  logic [9:0]   snap_status;
  logic [11:0]  scan_number;
  logic         core_in_reset;
  logic         core_idle;
  logic         cfg_loaded;
  logic [2:0]   pipe_hold;
  logic         pipe_busy;
  cfg_t         line_cfg;
  cfg_t [3:0]   scan_cfg;

  // Line signals
  logic             raw_valid;
  logic [8:0]       raw_word;
  logic [31:0]      raw_data;
  logic             line_end;
  logic             line_good;
  line_info_t       line_info;
  logic             win_valid;
  logic [8:0]       win_word;
  logic [7*32-1:0]  win_rows;
  logic             win_last;
  logic             win_commit;
  line_info_t       win_info;
  logic             seq_rec_valid;
  logic             seq_rec_ready;
  record_t          seq_rec_data;
  logic             scan_active;
  logic             rows_pending;
  logic             scan_start;
  logic             good_line;
  logic             scan_started;
  logic             line_error;
  logic             idle_close;

  // Edge and contour signals
  logic        edge_valid;
  logic        edge_found;
  logic [12:0] edge_pos;
  line_info_t  edge_info;
  logic [2:0]  table_slot;
  logic [12:0] table_forecast;
  logic        table_tracked;
  logic        outcome_valid;
  logic        outcome_tracking;
  logic        outcome_gated;
  logic        outcome_edge;
  logic [12:0] outcome_residual;
  logic [12:0] outcome_forecast;
  logic [11:0] outcome_run;
  logic [19:0] outcome_line;
  logic [11:0] outcome_scan;
  logic [19:0] first_tracked_line;
  logic [11:0] first_tracked_scan;
  logic        notch_rec_valid;
  logic        notch_rec_ready;
  record_t     notch_rec_data;

  // Ridge and class signals
  logic        rid_valid;
  logic [8:0]  rid_word;
  logic        rid_last;
  logic        rid_commit;
  line_info_t  rid_info;
  logic [31:0] rid_pixel;
  logic [11:0] rid_strength;
  logic [11:0] rid_orient;
  logic        cls_we;
  logic        cls_strip;
  logic [1:0]  cls_bank;
  logic [8:0]  cls_addr;
  logic [31:0] cls_data;
  logic        row_done;
  logic        row_strip;
  logic [4:0]  row_line;
  logic [10:0] row_base;
  logic [12:0] row_forecast;
  logic        row_start;
  logic        strip_ready;
  logic        strip_id;
  logic [5:0]  strip_rows;
  logic [11:0] strip_scan;
  logic [19:0] strip_first_line;
  logic        strip_open_last;
  cfg_t        strip_cfg;
  logic        strip_holding;

  // Strip signals
  logic         proc_active;
  logic         proc_strip;
  logic [3:0]   proc_en0;
  logic [3:0]   proc_we0;
  logic [15:0]  proc_wmask0;
  logic [35:0]  proc_addr0;
  logic [127:0] proc_wdata0;
  logic [255:0] store_rdata0;
  logic [3:0]   proc_en1;
  logic [35:0]  proc_addr1;
  logic [255:0] store_rdata1;
  logic         strip_rec_valid;
  logic         strip_rec_ready;
  record_t      strip_rec_data;
  logic         strip_busy;
  logic         saturated;

  // Record signals
  logic        rec_written;
  logic        rec_dropped;
  logic        builder_idle;
  logic [6:0]  read_pointer;
  logic [6:0]  write_pointer;
  logic        queue_write_clk;
  logic        queue_write_en;
  logic [7:0]  queue_write_addr;
  logic [31:0] queue_write_data;
  logic [31:0] queue_unused_data;
  logic        queue_read_clk;
  logic        queue_read_en;
  logic [7:0]  queue_read_addr;
  logic [31:0] queue_read_data;

  // Input and line buffers
  line_store #(
    .LANES (LANES)
  ) u_line_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .cfg_loaded    (cfg_loaded),
    .first_tracked_line (first_tracked_line),
    .first_tracked_scan (first_tracked_scan),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .pix_tready    (pix_tready),
    .raw_valid     (raw_valid),
    .raw_word      (raw_word),
    .raw_data      (raw_data),
    .line_end      (line_end),
    .line_good     (line_good),
    .line_info     (line_info),
    .win_valid     (win_valid),
    .win_word      (win_word),
    .win_rows      (win_rows),
    .win_last      (win_last),
    .win_commit    (win_commit),
    .win_info      (win_info),
    .seq_rec_valid (seq_rec_valid),
    .seq_rec_ready (seq_rec_ready),
    .seq_rec_data  (seq_rec_data),
    .scan_active   (scan_active),
    .scan_number   (scan_number),
    .rows_pending  (rows_pending),
    .scan_start    (scan_start),
    .good_line     (good_line),
    .scan_started  (scan_started),
    .line_error    (line_error),
    .idle_close    (idle_close),
    .line_cfg      (line_cfg),
    .scan_cfg      (scan_cfg)
  );

  // Edge, contour and notch, each line on the settings of its own scan
  edge_locator u_edge_locator (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cfg        (cfg),
    .line_cfg   (line_cfg),
    .raw_valid  (raw_valid),
    .raw_word   (raw_word),
    .raw_data   (raw_data),
    .line_end   (line_end),
    .line_good  (line_good),
    .line_info  (line_info),
    .edge_valid (edge_valid),
    .edge_found (edge_found),
    .edge_pos   (edge_pos),
    .edge_info  (edge_info)
  );

  contour_predictor u_contour_predictor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg              (line_cfg),
    .edge_valid       (edge_valid),
    .edge_found       (edge_found),
    .edge_pos         (edge_pos),
    .edge_info        (edge_info),
    .table_slot       (table_slot),
    .table_forecast   (table_forecast),
    .table_tracked    (table_tracked),
    .outcome_valid    (outcome_valid),
    .outcome_tracking (outcome_tracking),
    .outcome_gated    (outcome_gated),
    .outcome_edge     (outcome_edge),
    .outcome_residual (outcome_residual),
    .outcome_forecast (outcome_forecast),
    .outcome_run      (outcome_run),
    .outcome_line     (outcome_line),
    .outcome_scan     (outcome_scan),
    .first_tracked_line (first_tracked_line),
    .first_tracked_scan (first_tracked_scan)
  );

  notch_detector u_notch_detector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg              (line_cfg),
    .outcome_valid    (outcome_valid),
    .outcome_tracking (outcome_tracking),
    .outcome_gated    (outcome_gated),
    .outcome_edge     (outcome_edge),
    .outcome_residual (outcome_residual),
    .outcome_forecast (outcome_forecast),
    .outcome_run      (outcome_run),
    .outcome_line     (outcome_line),
    .outcome_scan     (outcome_scan),
    .notch_rec_valid  (notch_rec_valid),
    .notch_rec_ready  (notch_rec_ready),
    .notch_rec_data   (notch_rec_data)
  );

  // Ridge filter and classifier, each row on the settings of its own scan
  ridge_filter u_ridge_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_cfg     (scan_cfg),
    .win_valid    (win_valid),
    .win_word     (win_word),
    .win_rows     (win_rows),
    .win_last     (win_last),
    .win_commit   (win_commit),
    .win_info     (win_info),
    .rid_valid    (rid_valid),
    .rid_word     (rid_word),
    .rid_last     (rid_last),
    .rid_commit   (rid_commit),
    .rid_info     (rid_info),
    .rid_pixel    (rid_pixel),
    .rid_strength (rid_strength),
    .rid_orient   (rid_orient)
  );

  classifier u_classifier (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_cfg         (scan_cfg),
    .rid_valid        (rid_valid),
    .rid_word         (rid_word),
    .rid_last         (rid_last),
    .rid_commit       (rid_commit),
    .rid_info         (rid_info),
    .rid_pixel        (rid_pixel),
    .rid_strength     (rid_strength),
    .rid_orient       (rid_orient),
    .table_slot       (table_slot),
    .table_forecast   (table_forecast),
    .table_tracked    (table_tracked),
    .idle_close       (idle_close),
    .scan_number      (scan_number),
    .cls_we           (cls_we),
    .cls_strip        (cls_strip),
    .cls_bank         (cls_bank),
    .cls_addr         (cls_addr),
    .cls_data         (cls_data),
    .row_done         (row_done),
    .row_strip        (row_strip),
    .row_line         (row_line),
    .row_base         (row_base),
    .row_forecast     (row_forecast),
    .row_start        (row_start),
    .strip_ready      (strip_ready),
    .strip_id         (strip_id),
    .strip_rows       (strip_rows),
    .strip_scan       (strip_scan),
    .strip_first_line (strip_first_line),
    .strip_open_last  (strip_open_last),
    .strip_cfg        (strip_cfg),
    .strip_holding    (strip_holding)
  );

  // Strips
  strip_store u_strip_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .cls_we      (cls_we),
    .cls_strip   (cls_strip),
    .cls_bank    (cls_bank),
    .cls_addr    (cls_addr),
    .cls_data    (cls_data),
    .proc_active (proc_active),
    .proc_strip  (proc_strip),
    .proc_en0    (proc_en0),
    .proc_we0    (proc_we0),
    .proc_wmask0 (proc_wmask0),
    .proc_addr0  (proc_addr0),
    .proc_wdata0 (proc_wdata0),
    .store_rdata0 (store_rdata0),
    .proc_en1    (proc_en1),
    .proc_addr1  (proc_addr1),
    .store_rdata1 (store_rdata1)
  );

  strip_proc u_strip_proc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cls_we          (cls_we),
    .cls_strip       (cls_strip),
    .row_done        (row_done),
    .row_strip       (row_strip),
    .row_line        (row_line),
    .row_base        (row_base),
    .row_forecast    (row_forecast),
    .row_start       (row_start),
    .strip_ready     (strip_ready),
    .ready_strip     (strip_id),
    .ready_rows      (strip_rows),
    .ready_scan      (strip_scan),
    .ready_line      (strip_first_line),
    .ready_open_last (strip_open_last),
    .ready_cfg       (strip_cfg),
    .proc_active     (proc_active),
    .proc_strip      (proc_strip),
    .proc_en0        (proc_en0),
    .proc_we0        (proc_we0),
    .proc_wmask0     (proc_wmask0),
    .proc_addr0      (proc_addr0),
    .proc_wdata0     (proc_wdata0),
    .store_rdata0    (store_rdata0),
    .proc_en1        (proc_en1),
    .proc_addr1      (proc_addr1),
    .store_rdata1    (store_rdata1),
    .strip_rec_valid (strip_rec_valid),
    .strip_rec_ready (strip_rec_ready),
    .strip_rec_data  (strip_rec_data),
    .strip_busy      (strip_busy),
    .saturated       (saturated)
  );

  // Record queue
  record_builder u_record_builder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .seq_rec_valid   (seq_rec_valid),
    .seq_rec_ready   (seq_rec_ready),
    .seq_rec_data    (seq_rec_data),
    .notch_rec_valid (notch_rec_valid),
    .notch_rec_ready (notch_rec_ready),
    .notch_rec_data  (notch_rec_data),
    .strip_rec_valid (strip_rec_valid),
    .strip_rec_ready (strip_rec_ready),
    .strip_rec_data  (strip_rec_data),
    .scan_number     (scan_number),
    .read_pointer    (read_pointer),
    .write_pointer   (write_pointer),
    .queue_clk       (queue_write_clk),
    .queue_en        (queue_write_en),
    .queue_addr      (queue_write_addr),
    .queue_wdata     (queue_write_data),
    .rec_written     (rec_written),
    .rec_dropped     (rec_dropped),
    .builder_idle    (builder_idle)
  );

  // Write on port 0 and read on port 1 only
  sram_256x32 u_record_queue (
    .clk0    (queue_write_clk),
    .clk1    (queue_read_clk),
    .scan_en (scan_en),
    .en0     (queue_write_en),
    .we0     (1'b1),
    .wmask0  (4'hF),
    .addr0   (queue_write_addr),
    .wdata0  (queue_write_data),
    .rdata0  (queue_unused_data),
    .en1     (queue_read_en),
    .addr1   (queue_read_addr),
    .rdata1  (queue_read_data)
  );

  record_out u_record_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .queue_clk     (queue_read_clk),
    .queue_en      (queue_read_en),
    .queue_addr    (queue_read_addr),
    .queue_rdata   (queue_read_data),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tlast     (rec_tlast),
    .rec_tready    (rec_tready)
  );

  // Register port and crossings
  reg_file u_reg_file (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_side_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_req       (cfg_req),
    .cfg_staging   (cfg_staging),
    .cfg_ack       (cfg_ack),
    .reload_req    (reload_req),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_counts   (snap_counts),
    .snap_status   (snap_status),
    .core_in_reset (core_in_reset)
  );

  // Hold the core busy while a row is in the ridge filter or the classifier.
  // Seven cycles after the last ridge word cover the classifier's stages up to row_done and the strip processor's pickup, and bridge the gaps between words at two lanes.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_hold <= '0;
    end else if (win_valid | rid_valid) begin
      pipe_hold <= 3'd7;
    end else if (pipe_busy) begin
      pipe_hold <= pipe_hold - 3'd1;
    end
  end

  assign pipe_busy = (pipe_hold != 3'd0);

  assert property (@(posedge clk) disable iff (!core_rst_n) !row_done || pipe_busy);

  // Count a strip as busy from its first row until the processor has finished it.
  // A strip handed over by an idle close is in neither the classifier nor the processor for the cycle of strip_ready.
  assign core_idle = ~scan_active & ~rows_pending & ~pipe_busy & ~strip_holding & ~strip_ready & ~strip_busy
                   & builder_idle;

  cfg_sync u_cfg_sync (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_staging (cfg_staging),
    .cfg_ack     (cfg_ack),
    .reload_req  (reload_req),
    .core_idle   (core_idle),
    .scan_start  (scan_start),
    .cfg_loaded  (cfg_loaded),
    .cfg         (cfg)
  );

  stat_sync u_stat_sync (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .good_line     (good_line),
    .scan_started  (scan_started),
    .rec_written   (rec_written),
    .rec_dropped   (rec_dropped),
    .line_error    (line_error),
    .saturated     (saturated),
    .active_tag    (cfg.tag),
    .scan_active   (scan_active),
    .strip_busy    (strip_busy),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_counts   (snap_counts),
    .snap_status   (snap_status),
    .core_in_reset (core_in_reset)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
