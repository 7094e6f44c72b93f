// Ridge filter bank

module ridge_filter
  import edc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  cfg_t [3:0]      scan_cfg,
  input  logic            win_valid,
  input  logic [8:0]      win_word,
  input  logic [7*32-1:0] win_rows,
  input  logic            win_last,
  input  logic            win_commit,
  input  line_info_t      win_info,
  output logic            rid_valid,
  output logic [8:0]      rid_word,
  output logic            rid_last,
  output logic            rid_commit,
  output line_info_t      rid_info,
  output logic [31:0]     rid_pixel,
  output logic [11:0]     rid_strength,
  output logic [11:0]     rid_orient
);

  // Latency of ridge_steer
  localparam int STEER_STAGES = 5;

  // Clock gate
  logic gclk;
  logic gate_enable;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Window pixels
  logic [7:0] window_pixel [7][4];

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      for (int column = 0; column < 4; column++) begin
        window_pixel[row][column] = win_rows[row*32 + column*8 +: 8];
      end
    end
  end

  // Stage 1 row pairs
  logic              pair_valid;
  logic [8:0]        pair_word;
  logic              pair_last;
  logic              pair_commit;
  line_info_t        pair_info;
  logic [8:0]        outer_sum [4];
  logic [8:0]        middle_sum [4];
  logic [8:0]        inner_sum [4];
  logic signed [8:0] outer_diff [4];
  logic signed [8:0] middle_diff [4];
  logic signed [8:0] inner_diff [4];
  logic [7:0]        centre_pixel [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= win_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pair_word <= win_word;
    pair_last <= win_last;
    pair_commit <= win_commit;
    pair_info <= win_info;
    for (int column = 0; column < 4; column++) begin
      outer_sum[column] <= 9'(window_pixel[0][column]) + 9'(window_pixel[6][column]);
      middle_sum[column] <= 9'(window_pixel[1][column]) + 9'(window_pixel[5][column]);
      inner_sum[column] <= 9'(window_pixel[2][column]) + 9'(window_pixel[4][column]);
      outer_diff[column] <= 9'(window_pixel[0][column]) - 9'(window_pixel[6][column]);
      middle_diff[column] <= 9'(window_pixel[1][column]) - 9'(window_pixel[5][column]);
      inner_diff[column] <= 9'(window_pixel[2][column]) - 9'(window_pixel[4][column]);
      centre_pixel[column] <= window_pixel[3][column];
    end
  end

  // Stage 2 vertical pass
  logic               vertical_valid;
  logic [8:0]         vertical_word;
  logic               vertical_last;
  logic               vertical_commit;
  line_info_t         vertical_info;
  logic [31:0]        vertical_pixel;
  logic [13:0]        vertical_g [4];
  logic signed [12:0] vertical_g1 [4];
  logic signed [11:0] vertical_g2 [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= pair_valid;
    end
  end

  // Weight the pairs by G, G1 and G2
  always_ff @(posedge gclk) begin
    vertical_word <= pair_word;
    vertical_last <= pair_last;
    vertical_commit <= pair_commit;
    vertical_info <= pair_info;
    for (int column = 0; column < 4; column++) begin
      vertical_pixel[column*8 +: 8] <= centre_pixel[column];
      vertical_g[column] <= 14'(outer_sum[column])
                          + (14'(middle_sum[column]) << 2) + (14'(middle_sum[column]) << 1)
                          + (14'(inner_sum[column]) << 4) - 14'(inner_sum[column])
                          + (14'(centre_pixel[column]) << 4) + (14'(centre_pixel[column]) << 2);
      vertical_g1[column] <= 13'(outer_diff[column])
                           + (13'(middle_diff[column]) << 2)
                           + (13'(inner_diff[column]) << 2) + 13'(inner_diff[column]);
      vertical_g2[column] <= 12'(outer_sum[column])
                           + (12'(middle_sum[column]) << 1)
                           - 12'(inner_sum[column])
                           - (12'(centre_pixel[column]) << 2);
    end
  end

  // Horizontal window, word w-1 and word w
  logic               flush_pending;
  logic [8:0]         centre_word;
  logic               centre_last;
  logic               centre_commit;
  line_info_t         centre_info;
  logic [31:0]        centre_pixels;
  logic [13:0]        centre_g [4];
  logic signed [12:0] centre_g1 [4];
  logic signed [11:0] centre_g2 [4];
  logic [13:0]        left_g [3];
  logic signed [12:0] left_g1 [3];
  logic signed [11:0] left_g2 [3];
  logic               row_start;

  assign row_start = vertical_word == '0;

  // Emit word 511 one cycle after it arrives, as if a word 512 followed
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= vertical_valid && vertical_last;
    end
  end

  // Shift the window, repeating pixel 0 at the start of a row
  always_ff @(posedge gclk) begin
    if (vertical_valid) begin
      centre_word <= vertical_word;
      centre_last <= vertical_last;
      centre_commit <= vertical_commit;
      centre_info <= vertical_info;
      centre_pixels <= vertical_pixel;
      centre_g <= vertical_g;
      centre_g1 <= vertical_g1;
      centre_g2 <= vertical_g2;
      for (int column = 0; column < 3; column++) begin
        left_g[column] <= row_start ? vertical_g[0] : centre_g[column+1];
        left_g1[column] <= row_start ? vertical_g1[0] : centre_g1[column+1];
        left_g2[column] <= row_start ? vertical_g2[0] : centre_g2[column+1];
      end
    end
  end

  // Taps x-3 .. x+6 of the centre word
  logic               emit_valid;
  logic [13:0]        tap_g [10];
  logic signed [12:0] tap_g1 [10];
  logic signed [11:0] tap_g2 [10];

  assign emit_valid = flush_pending || (vertical_valid && !row_start);

  // Take the right taps from the next word, or repeat pixel 2047 at a flush
  always_comb begin
    for (int column = 0; column < 3; column++) begin
      tap_g[column] = left_g[column];
      tap_g1[column] = left_g1[column];
      tap_g2[column] = left_g2[column];
      tap_g[column+7] = flush_pending ? centre_g[3] : vertical_g[column];
      tap_g1[column+7] = flush_pending ? centre_g1[3] : vertical_g1[column];
      tap_g2[column+7] = flush_pending ? centre_g2[3] : vertical_g2[column];
    end
    for (int column = 0; column < 4; column++) begin
      tap_g[column+3] = centre_g[column];
      tap_g1[column+3] = centre_g1[column];
      tap_g2[column+3] = centre_g2[column];
    end
  end

  // Stage 3 horizontal pass, outer and inner taps
  logic               partial_valid;
  logic [8:0]         partial_word;
  logic               partial_last;
  logic               partial_commit;
  line_info_t         partial_info;
  logic [31:0]        partial_pixel;
  logic [16:0]        rxx_outer [4];
  logic [16:0]        rxx_inner [4];
  logic signed [15:0] rxy_outer [4];
  logic signed [15:0] rxy_inner [4];
  logic signed [15:0] ryy_outer [4];
  logic signed [17:0] ryy_inner [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= emit_valid;
    end
  end

  always_ff @(posedge gclk) begin
    partial_word <= centre_word;
    partial_last <= centre_last;
    partial_commit <= centre_commit;
    partial_info <= centre_info;
    partial_pixel <= centre_pixels;
    for (int lane = 0; lane < 4; lane++) begin
      rxx_outer[lane] <= 17'(tap_g[lane]) + 17'(tap_g[lane+6])
                       + (17'(tap_g[lane+1]) << 1) + (17'(tap_g[lane+5]) << 1);
      rxx_inner[lane] <= 17'(tap_g[lane+2]) + 17'(tap_g[lane+4]) + (17'(tap_g[lane+3]) << 2);
      rxy_outer[lane] <= 16'(tap_g1[lane]) - 16'(tap_g1[lane+6])
                       + (16'(tap_g1[lane+1]) << 2) - (16'(tap_g1[lane+5]) << 2);
      rxy_inner[lane] <= (16'(tap_g1[lane+2]) << 2) + 16'(tap_g1[lane+2])
                       - (16'(tap_g1[lane+4]) << 2) - 16'(tap_g1[lane+4]);
      ryy_outer[lane] <= 16'(tap_g2[lane]) + 16'(tap_g2[lane+6])
                       + (16'(tap_g2[lane+1]) << 2) + (16'(tap_g2[lane+1]) << 1)
                       + (16'(tap_g2[lane+5]) << 2) + (16'(tap_g2[lane+5]) << 1);
      ryy_inner[lane] <= (18'(tap_g2[lane+2]) << 4) - 18'(tap_g2[lane+2])
                       + (18'(tap_g2[lane+4]) << 4) - 18'(tap_g2[lane+4])
                       + (18'(tap_g2[lane+3]) << 4) + (18'(tap_g2[lane+3]) << 2);
    end
  end

  // Stage 4 responses
  logic               response_valid;
  logic [8:0]         response_word;
  logic               response_last;
  logic               response_commit;
  line_info_t         response_info;
  logic [31:0]        response_pixel;
  logic signed [17:0] rxx [4];
  logic signed [16:0] rxy [4];
  logic signed [17:0] ryy [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= partial_valid;
    end
  end

  always_ff @(posedge gclk) begin
    response_word <= partial_word;
    response_last <= partial_last;
    response_commit <= partial_commit;
    response_info <= partial_info;
    response_pixel <= partial_pixel;
    for (int lane = 0; lane < 4; lane++) begin
      rxx[lane] <= 18'(rxx_outer[lane]) - 18'(rxx_inner[lane]);
      rxy[lane] <= 17'(rxy_outer[lane]) + 17'(rxy_inner[lane]);
      ryy[lane] <= 18'(ryy_outer[lane]) + 18'(ryy_inner[lane]);
    end
  end

  // Steering, one per lane
  logic [4:0] row_shift;

  for (genvar lane = 0; lane < 4; lane++) begin : g_steer
    ridge_steer u_steer (
      .clk         (gclk),
      .rxx         (rxx[lane]),
      .rxy         (rxy[lane]),
      .ryy         (ryy[lane]),
      .ridge_shift (row_shift),
      .strength    (rid_strength[3*lane +: 3]),
      .orient      (rid_orient[3*lane +: 3])
    );
  end

  // Word stream beside the steering stages
  logic [STEER_STAGES-2:0] steer_valid;
  logic [8:0]              steer_word [STEER_STAGES-1];
  logic                    steer_last [STEER_STAGES-1];
  logic                    steer_commit [STEER_STAGES-1];
  line_info_t              steer_info [STEER_STAGES-1];
  logic [31:0]             steer_pixel [STEER_STAGES-1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      steer_valid <= '0;
      rid_valid <= 1'b0;
    end else begin
      steer_valid <= {steer_valid[STEER_STAGES-3:0], response_valid};
      rid_valid <= steer_valid[STEER_STAGES-2];
    end
  end

  always_ff @(posedge gclk) begin
    steer_word[0] <= response_word;
    steer_last[0] <= response_last;
    steer_commit[0] <= response_commit;
    steer_info[0] <= response_info;
    steer_pixel[0] <= response_pixel;
    for (int stage = 1; stage < STEER_STAGES-1; stage++) begin
      steer_word[stage] <= steer_word[stage-1];
      steer_last[stage] <= steer_last[stage-1];
      steer_commit[stage] <= steer_commit[stage-1];
      steer_info[stage] <= steer_info[stage-1];
      steer_pixel[stage] <= steer_pixel[stage-1];
    end
    rid_word <= steer_word[STEER_STAGES-2];
    rid_last <= steer_last[STEER_STAGES-2];
    rid_commit <= steer_commit[STEER_STAGES-2];
    rid_info <= steer_info[STEER_STAGES-2];
    rid_pixel <= steer_pixel[STEER_STAGES-2];
  end

  // Hold the shift of the row's scan for the whole row, taken as word 0 enters the last steering stage
  always_ff @(posedge gclk) begin
    if (steer_valid[STEER_STAGES-3] && steer_word[STEER_STAGES-3] == '0) begin
      row_shift <= scan_cfg[steer_info[STEER_STAGES-3].scan[1:0]].ridge_shift;
    end
  end

  // Run the clock while any word is on its way
  assign gate_enable = win_valid || pair_valid || vertical_valid || flush_pending
                    || partial_valid || response_valid || (steer_valid != '0) || rid_valid;

endmodule
