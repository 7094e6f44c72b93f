// Notch detector

module notch_detector
  import edc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  logic        outcome_valid,
  input  logic        outcome_tracking,
  input  logic        outcome_gated,
  input  logic        outcome_edge,
  input  logic [12:0] outcome_residual,
  input  logic [12:0] outcome_forecast,
  input  logic [11:0] outcome_run,
  input  logic [19:0] outcome_line,
  input  logic [11:0] outcome_scan,
  output logic        notch_rec_valid,
  input  logic        notch_rec_ready,
  output record_t     notch_rec_data
);

  logic        gclk;
  logic        run_start;
  logic        run_step;
  logic        run_end;
  logic        report;

  logic [11:0] run_scan;
  logic [19:0] run_first_line;
  logic [12:0] run_forecast;
  logic [12:0] run_depth;
  logic [9:0]  run_length;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (outcome_valid | notch_rec_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Classify the line against the current run
  assign run_start = outcome_valid && outcome_tracking && outcome_gated && (outcome_run == 12'd0);
  assign run_step  = outcome_valid && outcome_tracking && outcome_gated && (outcome_run != 12'd0);
  assign run_end   = outcome_valid && outcome_tracking && !outcome_gated && (outcome_run != 12'd0);

  // Report a run that ends in the gate with its length and depth in range
  assign report = run_end
               && (outcome_run >= {2'b00, cfg.notch_min_length})
               && (outcome_run <= {2'b00, cfg.notch_max_length})
               && ({1'b0, run_depth} >= cfg.notch_min_depth)
               && ({1'b0, run_depth} <= cfg.notch_max_depth);

  // Follow the run's first line, forecast and depth
  always_ff @(posedge gclk) begin
    if (run_start) begin
      run_scan       <= outcome_scan;
      run_first_line <= outcome_line;
      run_forecast   <= outcome_forecast;
      run_depth      <= outcome_edge ? outcome_residual : 13'd0;
    end else if (run_step && outcome_edge && (outcome_residual > run_depth)) begin
      run_depth <= outcome_residual;
    end
    if (report) begin
      run_length <= outcome_run[9:0];
    end
  end

  // Hold the record until it is taken
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      notch_rec_valid <= 1'b0;
    end else if (report) begin
      notch_rec_valid <= 1'b1;
    end else if (notch_rec_ready) begin
      notch_rec_valid <= 1'b0;
    end
  end

  // A record is taken within a few cycles, long before the next run can start
  assert property (@(posedge clk) disable iff (!rst_n) !(run_start && notch_rec_valid));

  // Pack the record
  always_comb begin
    notch_rec_data          = '0;
    notch_rec_data[63:60]   = REC_NOTCH;
    notch_rec_data[59:48]   = run_scan;
    notch_rec_data[47:28]   = run_first_line;
    notch_rec_data[27:18]   = run_length;
    notch_rec_data[17:4]    = {1'b0, run_depth};
    notch_rec_data[127:115] = run_forecast;
  end

endmodule
