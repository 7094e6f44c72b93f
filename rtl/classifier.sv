// Classifier and strip writer

module classifier
  import edc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_t [3:0]  scan_cfg,
  input  logic        rid_valid,
  input  logic [8:0]  rid_word,
  input  logic        rid_last,
  input  logic        rid_commit,
  input  line_info_t  rid_info,
  input  logic [31:0] rid_pixel,
  input  logic [11:0] rid_strength,
  input  logic [11:0] rid_orient,
  output logic [2:0]  table_slot,
  input  logic [12:0] table_forecast,
  input  logic        table_tracked,
  input  logic        idle_close,
  input  logic [11:0] scan_number,
  output logic        cls_we,
  output logic        cls_strip,
  output logic [1:0]  cls_bank,
  output logic [8:0]  cls_addr,
  output logic [31:0] cls_data,
  output logic        row_done,
  output logic        row_strip,
  output logic [4:0]  row_line,
  output logic [10:0] row_base,
  output logic [12:0] row_forecast,
  output logic        row_start,
  output logic        strip_ready,
  output logic        strip_id,
  output logic [5:0]  strip_rows,
  output logic [11:0] strip_scan,
  output logic [19:0] strip_first_line,
  output logic        strip_open_last,
  output cfg_t        strip_cfg,
  output logic        strip_holding
);

  logic               gclk;
  logic               clock_enable;

  cfg_t               word_cfg;
  logic [7:0]         pixel_byte [4];
  logic               class_valid;
  logic [8:0]         class_word;
  logic               class_last;
  logic               class_commit;
  logic [31:0]        class_bytes;

  logic               align_valid;
  logic [8:0]         align_word;
  logic               align_last;
  logic               align_commit;
  logic [31:0]        align_bytes;

  logic [12:0]        start_forecast;
  logic               start_tracked;
  logic [11:0]        start_scan;
  logic [19:0]        start_line;
  logic               start_first;
  logic               start_last;

  logic [12:0]        row_forecast_value;
  logic               row_tracked;
  logic [11:0]        row_scan;
  logic [19:0]        row_index;
  logic               row_first;
  logic               row_last;
  logic [8:0]         base_word;
  logic signed [13:0] inside_limit;

  logic [9:0]         column;
  logic               in_window;
  logic signed [9:0]  limit_word;
  logic               before_limit;
  logic               at_limit;
  logic [3:0]         interior;
  logic               row_complete;
  logic               strip_full;
  logic [8:0]         row_base_word;

  logic               filling;
  logic [4:0]         strip_line;

  logic               idle_seen;
  logic [11:0]        idle_scan;
  logic               done_last;
  logic [11:0]        done_scan;
  logic               scan_ended;
  logic [11:0]        close_scan [4];
  logic [2:0]         close_count;
  logic               close_head;
  logic               close_fresh;
  logic               close_written;
  logic               close_now;
  logic               close_push;
  logic               row_closes;

  // Gate the clock between rows
  assign clock_enable = rid_valid | class_valid | align_valid | cls_we | row_done | strip_ready | idle_close | idle_seen;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Classify each pixel on intensity and ridge strength, with the settings of the row's scan
  assign word_cfg = scan_cfg[rid_info.scan[1:0]];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] level;
      logic [2:0] strength;
      logic [1:0] pixel_class;
      level    = rid_pixel[8*j +: 8];
      strength = rid_strength[3*j +: 3];
      if (level < word_cfg.strong_level) begin
        pixel_class = 2'd2;
      end else if ((level < word_cfg.weak_level) || ((word_cfg.ridge_weak != 3'd0) && (strength >= word_cfg.ridge_weak))) begin
        pixel_class = 2'd1;
      end else begin
        pixel_class = 2'd0;
      end
      pixel_byte[j] = {pixel_class, rid_orient[3*j +: 3], strength};
    end
  end

  always_ff @(posedge gclk) begin
    class_word   <= rid_word;
    class_last   <= rid_last;
    class_commit <= rid_commit;
    class_bytes  <= {pixel_byte[3], pixel_byte[2], pixel_byte[1], pixel_byte[0]};
    align_word   <= class_word;
    align_last   <= class_last;
    align_commit <= class_commit;
    align_bytes  <= class_bytes;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      class_valid <= rid_valid;
      align_valid <= class_valid;
    end
  end

  // Fetch the row's forecast at its first word
  assign table_slot = rid_info.slot;

  // The first row of a scan is taken as not tracked here, because its table entry holds the forecast made by the last line of the scan before.
  always_ff @(posedge gclk) begin
    if (rid_valid && (rid_word == 9'd0)) begin
      start_forecast <= table_forecast;
      start_tracked  <= table_tracked && !rid_info.first;
      start_scan     <= rid_info.scan;
      start_line     <= rid_info.line;
      start_first    <= rid_info.first;
      start_last     <= rid_info.last;
    end
  end

  // Place the window and the inside limit, one cycle behind the first word
  always_ff @(posedge gclk) begin
    row_forecast_value <= start_forecast;
    row_tracked        <= start_tracked;
    row_scan           <= start_scan;
    row_index          <= start_line;
    row_first          <= start_first;
    row_last           <= start_last;
    if (start_forecast[12:4] < 9'd32) begin
      base_word <= 9'd0;
    end else if (start_forecast[12:4] > 9'd480) begin
      base_word <= 9'd448;
    end else begin
      base_word <= start_forecast[12:4] - 9'd32;
    end
    inside_limit <= $signed({1'b0, start_forecast}) - $signed({4'b0, scan_cfg[start_scan[1:0]].class_margin}) - 14'sd1;
  end

  // Keep the pixels inside the predicted wafer edge
  assign column       = {1'b0, align_word} - {1'b0, base_word};
  assign in_window    = (column[9:6] == 4'd0);
  assign limit_word   = inside_limit[13:4];
  assign before_limit = $signed({1'b0, align_word}) < limit_word;
  assign at_limit     = $signed({1'b0, align_word}) == limit_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      interior[j] = row_tracked && (before_limit || (at_limit && (2'(j) <= inside_limit[3:2])));
    end
  end

  // Write the window into the strip being filled
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cls_we <= 1'b0;
    end else begin
      cls_we <= align_valid && in_window;
    end
  end

  always_ff @(posedge gclk) begin
    cls_strip <= filling;
    cls_bank  <= strip_line[1:0];
    cls_addr  <= {strip_line[4:2], column[5:0]};
    for (int j = 0; j < 4; j++) begin
      cls_data[8*j +: 8] <= interior[j] ? align_bytes[8*j +: 8] : 8'd0;
    end
  end

  // Remember the scan that the last idle stretch ended
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen  <= 1'b0;
      scan_ended <= 1'b0;
    end else begin
      idle_seen <= idle_close;
      if (scan_number != 12'd0) begin
        scan_ended <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (idle_close) begin
      idle_scan <= scan_number - 12'd1;
    end
  end

  // Remember the last row written
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done_last <= 1'b0;
      done_scan <= 12'd0;
    end else if (row_complete) begin
      done_last <= row_last;
      done_scan <= row_scan;
    end
  end

  // Close a strip early at the last row of a scan that idled.
  // An idle stretch can come while rows of two older scans still wait, so the
  // scans whose last row is still due are queued, oldest first.
  assign row_complete  = align_valid && align_last && align_commit;
  assign close_head    = (close_count != 3'd0) && row_last && (row_scan == close_scan[0]);
  assign close_fresh   = idle_seen && scan_ended && (close_count == 3'd0) && row_last && (row_scan == idle_scan);
  assign close_written = idle_seen && scan_ended && (close_count == 3'd0) && done_last && (done_scan == idle_scan);
  assign row_closes    = close_head || close_fresh;
  assign close_now     = close_written && !row_complete && (strip_line != 5'd0);
  assign close_push    = idle_seen && scan_ended && !(row_complete && close_fresh) && !(!row_complete && close_written)
                         && !((close_count != 3'd0) && (close_scan[close_count[1:0] - 2'd1] == idle_scan));
  assign strip_full    = (strip_line == 5'd31) || row_closes;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      close_count <= 3'd0;
    end else if (row_complete && close_head) begin
      if (!close_push) begin
        close_count <= close_count - 3'd1;
      end
    end else if (close_push && (close_count != 3'd4)) begin
      close_count <= close_count + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_complete && close_head) begin
      close_scan[0] <= close_scan[1];
      close_scan[1] <= close_scan[2];
      close_scan[2] <= close_scan[3];
      if (close_push) begin
        close_scan[close_count[1:0] - 2'd1] <= idle_scan;
      end
    end else if (close_push && (close_count != 3'd4)) begin
      close_scan[close_count[1:0]] <= idle_scan;
    end
  end

  // Complete the row at its committed last word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_done    <= 1'b0;
      strip_ready <= 1'b0;
      filling     <= 1'b0;
      strip_line  <= '0;
    end else begin
      row_done    <= row_complete;
      strip_ready <= (row_complete && strip_full) || close_now;
      if (row_complete) begin
        if (strip_full) begin
          filling    <= !filling;
          strip_line <= '0;
        end else begin
          strip_line <= strip_line + 5'd1;
        end
      end else if (close_now) begin
        filling    <= !filling;
        strip_line <= '0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (row_complete) begin
      row_strip     <= filling;
      row_line      <= strip_line;
      row_base_word <= base_word;
      row_forecast  <= row_forecast_value;
      row_start     <= row_first;
    end
  end

  // Describe the strip that closes
  always_ff @(posedge gclk) begin
    if (row_complete) begin
      strip_id        <= filling;
      strip_rows      <= {1'b0, strip_line} + 6'd1;
      strip_open_last <= (strip_line == 5'd31) && !row_last;
    end else if (close_now) begin
      strip_id        <= filling;
      strip_rows      <= {1'b0, strip_line};
      strip_open_last <= 1'b0;
    end
  end

  // Note the strip's scan, first line and settings when its first row completes
  always_ff @(posedge gclk) begin
    if (row_complete && (strip_line == 5'd0)) begin
      strip_scan       <= row_scan;
      strip_first_line <= row_index;
      strip_cfg        <= scan_cfg[row_scan[1:0]];
    end
  end

  // Flag rows in the strip being filled
  assign strip_holding = (strip_line != 5'd0);

  assign row_base = {row_base_word, 2'b00};

  // At most four scans wait for their last row
  assert property (@(posedge clk) disable iff (!rst_n)
    !(close_push && (close_count == 3'd4) && !(row_complete && close_head)));

endmodule
