// Pixel input stage

module pix_in #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,
  input  logic        cfg_loaded,
  input  logic        release_hold,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_first,
  output logic        word_user,
  output logic        word_end,
  output logic        word_good,
  output logic        error_valid,
  output logic [8:0]  error_beats,
  output logic        error_long,
  output logic        busy,
  output logic        line_open
);

  logic        take;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_user;
  logic        hold_full;
  logic        hold_full_next;
  logic        hold_short;
  logic        blocked;
  logic        blocked_next;
  logic        move;
  logic [8:0]  line_beats;
  logic [8:0]  move_number;
  logic [63:0] beat_data;
  logic        beat_full;
  logic        beat_half;
  logic        beat_last;
  logic        beat_user;
  logic        beat_drop;
  logic [8:0]  beat_number;
  logic        beat_first;
  logic        beat_end;
  logic        beat_good;
  logic        beat_short;
  logic        beat_leaves;
  logic        pace;
  logic        emit;

  // Accept a beat into the edge register
  assign take = pix_tvalid & pix_tready;

  always_ff @(posedge clk) begin
    if (take) begin
      hold_data <= pix_tdata;
      hold_last <= pix_tlast;
      hold_user <= pix_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (take) begin
      hold_full <= 1'b1;
    end else if (move) begin
      hold_full <= 1'b0;
    end
  end

  // Pace words at two lanes
  if (LANES == 2) begin : g_pace
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pace <= 1'b0;
      end else begin
        pace <= ~pace;
      end
    end
  end else begin : g_full_rate
    assign pace = 1'b1;
  end

  // Split the beat into two words
  assign emit        = beat_full & ~beat_drop & pace;
  assign beat_leaves = beat_full & (beat_drop | (beat_half & emit));
  assign move        = hold_full & (~beat_full | beat_leaves);

  // Number beats within the line, saturating at 511
  assign move_number = (line_beats == 9'd511) ? 9'd511 : line_beats + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_beats <= 9'd0;
    end else if (move) begin
      line_beats <= hold_last ? 9'd0 : move_number;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      beat_data   <= hold_data;
      beat_last   <= hold_last;
      beat_user   <= hold_user;
      beat_number <= move_number;
      beat_drop   <= line_beats[8];
      beat_first  <= (line_beats == 9'd0);
      beat_end    <= hold_last | (line_beats == 9'd255);
      beat_good   <= hold_last & (line_beats == 9'd255);
      beat_short  <= hold_last & (line_beats < 9'd255);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      beat_half <= 1'b0;
    end else if (move) begin
      beat_full <= 1'b1;
      beat_half <= 1'b0;
    end else if (beat_leaves) begin
      beat_full <= 1'b0;
      beat_half <= 1'b0;
    end else if (emit) begin
      beat_half <= 1'b1;
    end
  end

  // Hold the input after a short line until its slot is over
  assign hold_short   = hold_full & hold_last & (line_beats < 9'd255);
  assign blocked_next = hold_short | (blocked & ~release_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= blocked_next;
    end
  end

  assign hold_full_next = take | (hold_full & ~move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= ~hold_full_next & ~blocked_next & cfg_loaded;
    end
  end

  // Register the word and the end of its line for the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      word_valid  <= emit;
      error_valid <= beat_full & ((beat_drop & beat_last) | (beat_short & beat_half & emit));
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_data  <= beat_half ? beat_data[63:32] : beat_data[31:0];
      word_first <= ~beat_half & beat_first;
      word_user  <= beat_user;
      word_end   <= beat_half & beat_end;
      word_good  <= beat_half & beat_good;
    end
    if (beat_full & beat_last) begin
      error_beats <= beat_number;
      error_long  <= beat_drop;
    end
  end

  assign busy      = hold_full | beat_full | word_valid;
  assign line_open = (line_beats != 9'd0);

endmodule
