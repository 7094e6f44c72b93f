// Register file

module reg_file
  import edc_pkg::*;
(
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         cfg_req,
  output cfg_t         cfg_staging,
  input  logic         cfg_ack,
  input  logic         reload_req,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [191:0] snap_counts,
  input  logic [9:0]   snap_status,
  input  logic         core_in_reset
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS         = 8'h02;
  localparam logic [7:0] ADDR_SCAN_LENGTH    = 8'h10;
  localparam logic [7:0] ADDR_IDLE_CYCLES    = 8'h11;
  localparam logic [7:0] ADDR_SEARCH         = 8'h12;
  localparam logic [7:0] ADDR_EDGE_THRESHOLD = 8'h13;
  localparam logic [7:0] ADDR_PREDICT        = 8'h14;
  localparam logic [7:0] ADDR_NOTCH_LENGTH   = 8'h15;
  localparam logic [7:0] ADDR_NOTCH_DEPTH    = 8'h16;
  localparam logic [7:0] ADDR_CLASS          = 8'h17;
  localparam logic [7:0] ADDR_RIDGE          = 8'h18;
  localparam logic [7:0] ADDR_CHIP           = 8'h19;
  localparam logic [7:0] ADDR_REACQUIRE      = 8'h1A;
  localparam logic [7:0] ADDR_LINES          = 8'h20;
  localparam logic [7:0] ADDR_SCANS          = 8'h21;
  localparam logic [7:0] ADDR_RECORDS        = 8'h22;
  localparam logic [7:0] ADDR_LOST           = 8'h23;
  localparam logic [7:0] ADDR_LINE_ERRORS    = 8'h24;
  localparam logic [7:0] ADDR_SATURATED      = 8'h25;

  // Release 5.0: revision 8'h50, 7:4 the all-layer release and 3:0 the change in metal
  localparam logic [7:0]  REVISION = 8'h50;

  logic [7:0]   revision;

  logic         req_q;
  logic         req_prev;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [31:0]  wdata_q;
  logic         access;
  logic         write;
  logic         gclk;
  logic         gate_enable;

  logic         cfg_ack_sync;
  logic         reload_sync;
  logic         snap_ack_sync;
  logic         core_reset_sync;

  cfg_t         settings;
  cfg_t         settings_legal;
  logic [11:0]  reacquire_floor;
  logic         staging_valid;
  logic         commit_pending;
  logic         commit_write;
  logic         commit_accept;
  logic         reload_start;
  logic         reload_started;
  logic         refused;

  logic         snap_pending;
  logic         snap_start;
  logic         snap_capture;
  logic [191:0] status_counts;
  logic [9:0]   status_bits;

  logic [31:0]  read_value;

  // Synchronize core levels
  sync_2ff u_cfg_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_2ff u_reload_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (reload_req),
    .q     (reload_sync)
  );

  sync_2ff u_snap_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  // Register the port
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q    <= 1'b0;
      req_prev <= 1'b0;
    end else begin
      req_q    <= reg_req;
      req_prev <= req_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Serve each request once, on its second registered cycle
  assign access = req_q & ~req_prev;
  assign write  = access & we_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  // Handshake states
  assign commit_pending = cfg_req | cfg_ack_sync;
  assign snap_pending   = snap_req | snap_ack_sync;
  assign commit_write   = write & (addr_q == ADDR_CONTROL) & wdata_q[0];
  assign commit_accept  = commit_write & ~commit_pending;
  assign reload_start   = reload_sync & ~reload_started & ~commit_pending & ~commit_write;
  assign snap_start     = write & (addr_q == ADDR_CONTROL) & wdata_q[1] & ~snap_pending;
  assign snap_capture   = snap_req & snap_ack_sync;

  // Clock only when something is written
  assign gate_enable = req_q | reload_sync | snap_req | ~reg_rst_n;

  clock_gate u_clock_gate (
    .clk     (reg_clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Write settings
  always_ff @(posedge gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settings <= CFG_RESET;
    end else if (write) begin
      case (addr_q)
        ADDR_CONTROL: begin
          settings.tag <= wdata_q[15:8];
        end
        ADDR_SCAN_LENGTH: begin
          settings.scan_length <= wdata_q[19:0];
        end
        ADDR_IDLE_CYCLES: begin
          settings.idle_cycles <= wdata_q[19:0];
        end
        ADDR_SEARCH: begin
          settings.search_lo <= wdata_q[10:0];
          settings.search_hi <= wdata_q[26:16];
        end
        ADDR_EDGE_THRESHOLD: begin
          settings.edge_threshold <= wdata_q[7:0];
        end
        ADDR_PREDICT: begin
          settings.predict_k  <= wdata_q[2:0];
          settings.gate_width <= wdata_q[27:16];
        end
        ADDR_NOTCH_LENGTH: begin
          settings.notch_min_length <= wdata_q[9:0];
          settings.notch_max_length <= wdata_q[25:16];
        end
        ADDR_NOTCH_DEPTH: begin
          settings.notch_min_depth <= wdata_q[13:0];
          settings.notch_max_depth <= wdata_q[29:16];
        end
        ADDR_CLASS: begin
          settings.class_margin <= wdata_q[9:0];
          settings.strong_level <= wdata_q[19:12];
          settings.weak_level   <= wdata_q[27:20];
          settings.ridge_weak   <= wdata_q[30:28];
        end
        ADDR_RIDGE: begin
          settings.ridge_shift      <= wdata_q[4:0];
          settings.crack_min        <= wdata_q[10:8];
          settings.crack_min_length <= wdata_q[23:16];
        end
        ADDR_CHIP: begin
          settings.chip_min_pixels <= wdata_q[7:0];
        end
        ADDR_REACQUIRE: begin
          settings.reacquire_length <= wdata_q[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Limit settings to their legal ranges
  assign reacquire_floor = {2'b00, settings.notch_max_length} + 12'd1;

  always_comb begin
    settings_legal     = settings;
    settings_legal.tag = wdata_q[15:8];
    if (settings.scan_length < 20'd4) begin
      settings_legal.scan_length = 20'd4;
    end
    if (settings.idle_cycles < 20'd16) begin
      settings_legal.idle_cycles = 20'd16;
    end
    if (settings.predict_k == 3'd0) begin
      settings_legal.predict_k = 3'd1;
    end
    if (settings.predict_k == 3'd7) begin
      settings_legal.predict_k = 3'd6;
    end
    if (settings.crack_min == 3'd0) begin
      settings_legal.crack_min = 3'd1;
    end
    if (settings.chip_min_pixels == 8'd0) begin
      settings_legal.chip_min_pixels = 8'd1;
    end
    if (settings.reacquire_length < reacquire_floor) begin
      settings_legal.reacquire_length = reacquire_floor;
    end
  end

  // Stage settings at a commit.
  // The staging register has no reset, so that a reset of this side never changes it under a copy
  // in the core. A reload after this side's reset stages the reset values instead.
  always_ff @(posedge gclk) begin
    if (commit_accept) begin
      cfg_staging <= settings_legal;
    end else if (reload_start && !staging_valid) begin
      cfg_staging <= CFG_RESET;
    end
  end

  always_ff @(posedge gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      staging_valid <= 1'b0;
      refused       <= 1'b0;
    end else begin
      if (commit_accept || reload_start) begin
        staging_valid <= 1'b1;
      end
      if (commit_write) begin
        refused <= commit_pending;
      end
    end
  end

  // Commit request
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cfg_req        <= 1'b0;
      reload_started <= 1'b0;
    end else begin
      if (commit_accept || reload_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
      if (!reload_sync) begin
        reload_started <= 1'b0;
      end else if (commit_accept || reload_start) begin
        reload_started <= 1'b1;
      end
    end
  end

  // Snapshot request
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_ack_sync) begin
      snap_req <= 1'b0;
    end
  end

  // Capture the held status words
  always_ff @(posedge gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_counts <= '0;
      status_bits   <= '0;
    end else if (snap_capture) begin
      status_counts <= snap_counts;
      status_bits   <= snap_status;
    end
  end

  // Revision field from tie cells that a change in metal can rewire
  revision_ties #(.VALUE(REVISION)) u_revision (
    .value (revision)
  );

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      ADDR_ID: begin
        read_value = {24'h45_4443, revision};
      end
      ADDR_CONTROL: begin
        read_value[15:8] = settings.tag;
      end
      ADDR_STATUS: begin
        read_value[0]     = commit_pending;
        read_value[1]     = refused;
        read_value[2]     = snap_pending;
        read_value[3]     = core_reset_sync;
        read_value[17:8]  = status_bits;
      end
      ADDR_SCAN_LENGTH: begin
        read_value[19:0] = settings.scan_length;
      end
      ADDR_IDLE_CYCLES: begin
        read_value[19:0] = settings.idle_cycles;
      end
      ADDR_SEARCH: begin
        read_value[10:0]  = settings.search_lo;
        read_value[26:16] = settings.search_hi;
      end
      ADDR_EDGE_THRESHOLD: begin
        read_value[7:0] = settings.edge_threshold;
      end
      ADDR_PREDICT: begin
        read_value[2:0]   = settings.predict_k;
        read_value[27:16] = settings.gate_width;
      end
      ADDR_NOTCH_LENGTH: begin
        read_value[9:0]   = settings.notch_min_length;
        read_value[25:16] = settings.notch_max_length;
      end
      ADDR_NOTCH_DEPTH: begin
        read_value[13:0]  = settings.notch_min_depth;
        read_value[29:16] = settings.notch_max_depth;
      end
      ADDR_CLASS: begin
        read_value[9:0]   = settings.class_margin;
        read_value[19:12] = settings.strong_level;
        read_value[27:20] = settings.weak_level;
        read_value[30:28] = settings.ridge_weak;
      end
      ADDR_RIDGE: begin
        read_value[4:0]   = settings.ridge_shift;
        read_value[10:8]  = settings.crack_min;
        read_value[23:16] = settings.crack_min_length;
      end
      ADDR_CHIP: begin
        read_value[7:0] = settings.chip_min_pixels;
      end
      ADDR_REACQUIRE: begin
        read_value[11:0] = settings.reacquire_length;
      end
      ADDR_LINES: begin
        read_value = status_counts[31:0];
      end
      ADDR_SCANS: begin
        read_value = status_counts[63:32];
      end
      ADDR_RECORDS: begin
        read_value = status_counts[95:64];
      end
      ADDR_LOST: begin
        read_value = status_counts[127:96];
      end
      ADDR_LINE_ERRORS: begin
        read_value = status_counts[159:128];
      end
      ADDR_SATURATED: begin
        read_value = status_counts[191:160];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (access && !we_q) begin
      reg_rdata <= read_value;
    end
  end

endmodule
