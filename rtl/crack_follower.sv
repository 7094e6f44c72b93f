// Crack follower

module crack_follower (
  input  logic        clk,
  input  logic        walk_start,
  input  logic [4:0]  start_line,
  input  logic [7:0]  start_col,
  input  logic [2:0]  start_strength,
  input  logic [2:0]  start_orient,
  input  logic [2:0]  crack_min,
  input  logic        capture,
  input  logic        advance,
  input  logic [4:0]  step_line,
  input  logic [7:0]  step_col,
  input  logic [7:0]  col_up,
  input  logic [7:0]  col_down,
  input  logic [63:0] nbr_byte,
  input  logic [7:0]  nbr_inside,
  input  logic        open_first,
  input  logic        open_last,
  output logic        next_valid,
  output logic [4:0]  next_line,
  output logic [7:0]  next_col,
  output logic [4:0]  tip_line,
  output logic [7:0]  tip_col,
  output logic [4:0]  end_line,
  output logic [7:0]  end_col,
  output logic [13:0] length,
  output logic [2:0]  strength,
  output logic [2:0]  orient,
  output logic        reach_first,
  output logic        reach_last,
  output logic [7:0]  first_high,
  output logic [7:0]  last_low,
  output logic [7:0]  last_high
);

  logic [7:0]  candidate;
  logic [7:0]  ridge;
  logic [2:0]  level [8];
  logic [7:0]  beaten;
  logic [7:0]  chosen;
  logic [7:0]  next_base;
  logic [2:0]  chosen_level;
  logic [13:0] length_next;
  logic        end_first;
  logic        end_last;

  // Find the ridge neighbours in the third cycle
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      candidate[i] = nbr_inside[i] && !(nbr_byte[8*i+7] && nbr_byte[8*i+6])
                     && (nbr_byte[8*i +: 3] >= crack_min);
    end
  end

  // Drop every neighbour that a stronger one, or an earlier one as strong, beats
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int i = 0; i < 8; i++) begin
        ridge[i]  <= candidate[i];
        level[i]  <= nbr_byte[8*i +: 3];
        beaten[i] <= 1'b0;
        for (int j = 0; j < 8; j++) begin
          if (j < i && candidate[j] && nbr_byte[8*j +: 3] >= nbr_byte[8*i +: 3]) begin
            beaten[i] <= 1'b1;
          end
          if (j > i && candidate[j] && nbr_byte[8*j +: 3] > nbr_byte[8*i +: 3]) begin
            beaten[i] <= 1'b1;
          end
        end
      end
    end
  end

  assign chosen = ridge & ~beaten;

  always_comb begin
    chosen_level = 3'd0;
    for (int i = 0; i < 8; i++) begin
      chosen_level = chosen_level | (level[i] & {3{chosen[i]}});
    end
  end

  assign next_valid = |ridge;

  always_comb begin
    if (|chosen[2:0]) begin
      next_line = step_line - 5'd1;
    end else if (|chosen[7:5]) begin
      next_line = step_line + 5'd1;
    end else begin
      next_line = step_line;
    end
    if (|chosen[2:0]) begin
      next_base = col_up;
    end else if (|chosen[7:5]) begin
      next_base = col_down;
    end else begin
      next_base = step_col;
    end
    if (chosen[0] || chosen[3] || chosen[5]) begin
      next_col = next_base - 8'd1;
    end else if (chosen[2] || chosen[4] || chosen[7]) begin
      next_col = next_base + 8'd1;
    end else begin
      next_col = next_base;
    end
  end

  // Track the walk from its tip
  always_ff @(posedge clk) begin
    if (walk_start) begin
      tip_line <= start_line;
      tip_col  <= start_col;
      end_line <= start_line;
      end_col  <= start_col;
      length   <= 14'd1;
      strength <= start_strength;
      orient   <= start_orient;
    end else if (advance && next_valid) begin
      end_line <= next_line;
      end_col  <= next_col;
      length   <= length_next;
      if (chosen_level > strength) begin
        strength <= chosen_level;
      end
    end
  end

  // Count ahead, since a step moves at most every fourth cycle
  always_ff @(posedge clk) begin
    length_next <= length + 14'd1;
  end

  // Follow the walk on the open lines, one cycle behind its end
  //
  // A length of 1 means that the end still holds the tip, so the walk starts over there.
  // Only line 31 can be an open last line, because a strip closed early has none.
  assign end_first = open_first && (end_line == 5'd0);
  assign end_last  = open_last && (end_line == 5'd31);

  always_ff @(posedge clk) begin
    if (length == 14'd1) begin
      reach_first <= end_first;
      reach_last  <= end_last;
      first_high  <= end_col;
      last_low    <= end_col;
      last_high   <= end_col;
    end else begin
      if (end_first) begin
        reach_first <= 1'b1;
        if (!reach_first || end_col > first_high) begin
          first_high <= end_col;
        end
      end
      if (end_last) begin
        reach_last <= 1'b1;
        if (!reach_last || end_col < last_low) begin
          last_low <= end_col;
        end
        if (!reach_last || end_col > last_high) begin
          last_high <= end_col;
        end
      end
    end
  end

endmodule
