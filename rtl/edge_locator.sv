// Edge locator

module edge_locator
  import edc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  cfg_t        line_cfg,
  input  logic        raw_valid,
  input  logic [8:0]  raw_word,
  input  logic [31:0] raw_data,
  input  logic        line_end,
  input  logic        line_good,
  input  line_info_t  line_info,
  output logic        edge_valid,
  output logic        edge_found,
  output logic [12:0] edge_pos,
  output line_info_t  edge_info
);

  // A candidate is named by its code {word, lane}, which is its radial index plus 2.

  logic              gclk;
  logic              clock_enable;

  logic [11:0]       lower_code;
  logic [11:0]       upper_code;

  logic [31:0]       previous;
  logic [7:0]        pixel [8];
  logic signed [8:0] gradient [6];
  logic              gradient_valid;
  logic [8:0]        gradient_word;

  logic [3:0]        in_window;
  logic              pair_valid [2];
  logic [1:0]        pair_lane [2];
  logic signed [8:0] pair_left [2];
  logic signed [8:0] pair_peak [2];
  logic signed [8:0] pair_right [2];
  logic              pair_word_valid;
  logic [8:0]        pair_word;

  logic              word_hit;
  logic [1:0]        word_lane;
  logic signed [8:0] word_left;
  logic signed [8:0] word_peak;
  logic signed [8:0] word_right;
  logic              word_valid;
  logic [8:0]        word_index;
  logic              word_take;

  logic              best_valid;
  logic [10:0]       best_code;
  logic signed [8:0] best_left;
  logic signed [8:0] best_peak;
  logic signed [8:0] best_right;

  logic [2:0]        end_delay;
  logic [3:0]        finish_delay;

  logic              snap_valid;
  logic [10:0]       snap_code;
  logic signed [8:0] snap_left;
  logic signed [8:0] snap_peak;
  logic signed [8:0] snap_right;

  logic              above_threshold;
  logic [10:0]       fit_peak;
  logic signed [9:0] numerator;
  logic signed [10:0] half_denominator;

  logic              fit_found;
  logic [10:0]       offset_peak;
  logic              numerator_negative;
  logic [8:0]        numerator_magnitude;
  logic signed [10:0] half_denominator_copy;
  logic signed [12:0] triple_denominator;

  logic [10:0]       quarter_magnitude;
  logic [1:0]        step_count;
  logic signed [2:0] quarter_step;
  logic              round_found;
  logic [10:0]       round_peak;

  // Gate the clock between lines
  assign clock_enable = raw_valid | line_end | gradient_valid | pair_word_valid | word_valid
                      | (|end_delay) | (|finish_delay) | edge_valid;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Clamp the search window to codes.
  // The window is applied while the line arrives, when the shadow settings are those of its scan.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lower_code <= '0;
      upper_code <= '0;
    end else begin
      lower_code <= (cfg.search_lo < 11'd2) ? 12'd4 : {1'b0, cfg.search_lo} + 12'd2;
      upper_code <= (cfg.search_hi > 11'd2045) ? 12'd2047 : {1'b0, cfg.search_hi} + 12'd2;
    end
  end

  // Gradients of four candidates and their neighbours
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pixel[n]     = previous[8*n +: 8];
      pixel[n + 4] = raw_data[8*n +: 8];
    end
  end

  always_ff @(posedge gclk) begin
    if (raw_valid) begin
      previous <= raw_data;
    end
    for (int n = 0; n < 6; n++) begin
      gradient[n] <= $signed({1'b0, pixel[n]}) - $signed({1'b0, pixel[n + 2]});
    end
    gradient_word <= raw_word;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= raw_valid;
    end
  end

  // Keep the stronger lane of each pair
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_window[j] = gradient_valid
                   && ({1'b0, gradient_word, 2'(j)} >= lower_code)
                   && ({1'b0, gradient_word, 2'(j)} <= upper_code);
    end
  end

  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      if (in_window[2*h + 1] && (!in_window[2*h] || gradient[2*h + 2] > gradient[2*h + 1])) begin
        pair_lane[h]  <= 2'(2*h + 1);
        pair_left[h]  <= gradient[2*h + 1];
        pair_peak[h]  <= gradient[2*h + 2];
        pair_right[h] <= gradient[2*h + 3];
      end else begin
        pair_lane[h]  <= 2'(2*h);
        pair_left[h]  <= gradient[2*h];
        pair_peak[h]  <= gradient[2*h + 1];
        pair_right[h] <= gradient[2*h + 2];
      end
      pair_valid[h] <= in_window[2*h] | in_window[2*h + 1];
    end
    pair_word <= gradient_word;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_word_valid <= 1'b0;
    end else begin
      pair_word_valid <= gradient_valid;
    end
  end

  // Keep the stronger pair of the word
  always_ff @(posedge gclk) begin
    if (pair_valid[1] && (!pair_valid[0] || pair_peak[1] > pair_peak[0])) begin
      word_lane  <= pair_lane[1];
      word_left  <= pair_left[1];
      word_peak  <= pair_peak[1];
      word_right <= pair_right[1];
    end else begin
      word_lane  <= pair_lane[0];
      word_left  <= pair_left[0];
      word_peak  <= pair_peak[0];
      word_right <= pair_right[0];
    end
    word_hit   <= pair_valid[0] | pair_valid[1];
    word_index <= pair_word;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pair_word_valid;
    end
  end

  // Track the line's peak, earliest index on a tie
  assign word_take = word_valid
                   && ((word_index == 9'd0) || (word_hit && (!best_valid || word_peak > best_peak)));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (word_take) begin
      best_valid <= word_hit;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_take) begin
      best_code  <= {word_index, word_lane};
      best_left  <= word_left;
      best_peak  <= word_peak;
      best_right <= word_right;
    end
  end

  // Hold the context of a good line only.
  // A short line can end right behind a good one while the good line's result is still in the
  // pipeline, so a line that is not good must leave the context and the delay alone.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      edge_info <= '0;
    end else if (line_end & line_good) begin
      edge_info <= line_info;
    end
  end

  // Good lines are a whole slot apart, far longer than the pipeline
  assert property (@(posedge clk) disable iff (!rst_n)
    !(line_end && line_good && ((|end_delay) || (|finish_delay) || edge_valid)));

  // Carry the end of a good line past the peak tracker
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay    <= '0;
      finish_delay <= '0;
      edge_valid   <= 1'b0;
    end else begin
      end_delay    <= {end_delay[1:0], line_end & line_good};
      finish_delay <= {finish_delay[2:0], end_delay[2]};
      edge_valid   <= finish_delay[3];
    end
  end

  // The next line's word 0 may reach the tracker no earlier than the snapshot of the line before
  assert property (@(posedge clk) disable iff (!rst_n)
    !(word_take && (word_index == 9'd0) && (end_delay[0] || end_delay[1])));

  // Take the peak of the finished line
  always_ff @(posedge gclk) begin
    if (end_delay[2]) begin
      snap_valid <= best_valid;
      snap_code  <= best_code;
      snap_left  <= best_left;
      snap_peak  <= best_peak;
      snap_right <= best_right;
    end
  end

  // Form the parabola's numerator and denominator.
  // The threshold comes from the line's own settings, because the next scan's commit can land before this stage.
  always_ff @(posedge gclk) begin
    above_threshold  <= snap_valid && (snap_peak >= $signed({1'b0, line_cfg.edge_threshold}));
    fit_peak         <= snap_code - 11'd2;
    numerator        <= 10'(snap_right) - 10'(snap_left);
    half_denominator <= 11'(2 * snap_peak) - 11'(snap_left) - 11'(snap_right);
  end

  always_ff @(posedge gclk) begin
    fit_found             <= above_threshold;
    offset_peak           <= fit_peak;
    numerator_negative    <= numerator[9];
    numerator_magnitude   <= numerator[9] ? 9'(-numerator) : numerator[8:0];
    half_denominator_copy <= half_denominator;
    triple_denominator    <= 13'(half_denominator) + 13'(2 * half_denominator);
  end

  // Count the quarter steps of the vertex
  assign quarter_magnitude = {numerator_magnitude, 2'b00};

  always_comb begin
    step_count = '0;
    if (half_denominator_copy > 0) begin
      step_count = 2'($signed({2'b00, quarter_magnitude}) >= 13'(half_denominator_copy))
                 + 2'($signed({2'b00, quarter_magnitude}) >= triple_denominator);
    end
  end

  always_ff @(posedge gclk) begin
    round_found  <= fit_found;
    round_peak   <= offset_peak;
    quarter_step <= numerator_negative ? -3'(step_count) : 3'(step_count);
  end

  // Place the edge in quarter pixels
  always_ff @(posedge gclk) begin
    edge_found <= round_found;
    edge_pos   <= {round_peak, 2'b00} + 13'(quarter_step);
  end

endmodule
