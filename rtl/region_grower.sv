// Region grower

module region_grower (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        region_start,
  input  logic        capture,
  input  logic        advance,
  input  logic        centre_new,
  input  logic [4:0]  step_line,
  input  logic [7:0]  step_col,
  input  logic [7:0]  col_up,
  input  logic [7:0]  col_down,
  input  logic [63:0] nbr_byte,
  input  logic [7:0]  nbr_inside,
  input  logic        centre_strong,
  output logic        next_valid,
  output logic [4:0]  next_line,
  output logic [7:0]  next_col,
  output logic        overflow,
  output logic        busy,
  output logic [4:0]  top_line,
  input  logic [5:0]  top_shift_up,
  input  logic [5:0]  top_shift_down,
  output logic [4:0]  table_line,
  input  logic [8:0]  table_base,
  input  logic [9:0]  table_offset,
  input  logic [4:0]  table_at,
  output logic [4:0]  line_first,
  output logic [4:0]  line_last,
  output logic [13:0] pixels,
  output logic [10:0] radial_min,
  output logic [10:0] radial_max,
  output logic [10:0] depth,
  output logic        has_strong,
  output logic [7:0]  first_low_index,
  output logic [7:0]  first_high_index,
  output logic [7:0]  last_low_index,
  output logic [7:0]  last_high_index
);

  // neighbours found in the third cycle
  logic [7:0]  member;
  logic [7:0]  member_strong;
  logic [7:0]  found;
  logic [7:0]  found_lowest;
  logic [7:0]  found_rest;
  logic        found_any;
  logic        found_more;
  logic        found_centre;

  // stack, with its top entry in flip-flops
  logic        top_valid;
  logic [7:0]  top_col;
  logic [7:0]  top_mask;
  logic [5:0]  below;
  logic [20:0] stack [63];
  logic [20:0] stack_word;
  logic        stack_clk;
  logic        full;
  logic        take_new;
  logic        skip;
  logic        push;
  logic [7:0]  top_lowest;
  logic [7:0]  top_rest;
  logic [4:0]  found_next_line;
  logic [7:0]  found_next_col;
  logic [4:0]  top_next_line;
  logic [7:0]  top_next_col;
  logic [4:0]  top_line_up;
  logic [4:0]  top_line_down;
  logic [7:0]  top_col_up;
  logic [7:0]  top_col_down;
  logic [7:0]  top_base;
  logic [7:0]  found_base;
  logic        top_single;
  logic        below_empty;
  logic [5:0]  below_more;
  logic [5:0]  below_less;
  logic        pop;

  // statistics pipeline
  logic [2:0]  marks_up;
  logic [2:0]  marks_mid;
  logic [2:0]  marks_down;
  logic        tally_valid;
  logic [3:0]  tally_add;
  logic [4:0]  tally_line_first;
  logic [4:0]  tally_line_last;
  logic [2:0]  row_valid;
  logic [4:0]  row_line [3];
  logic [7:0]  row_low [3];
  logic [7:0]  row_high [3];
  logic        fetch_valid;
  logic [7:0]  fetch_low;
  logic [7:0]  fetch_high;
  logic        read_valid;
  logic [7:0]  read_low;
  logic [7:0]  read_high;
  logic [4:0]  first_line;
  logic [4:0]  last_line;
  logic [7:0]  first_low;
  logic [7:0]  first_high;
  logic [7:0]  last_low;
  logic [7:0]  last_high;
  logic        base_first_hit;
  logic        base_last_hit;
  logic        base_first_load;
  logic        base_last_load;
  logic [5:0]  base_first;
  logic [5:0]  base_last;
  logic        look_valid;
  logic [8:0]  look_base;
  logic [9:0]  look_offset;
  logic [7:0]  look_low;
  logic [7:0]  look_high;
  logic        sum_valid;
  logic [10:0] sum_min;
  logic [10:0] sum_max;
  logic [10:0] sum_depth;

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  function automatic logic [3:0] count_marks(input logic [7:0] mask);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(mask[i]);
    end
    return total;
  endfunction

  function automatic logic [4:0] line_of(input logic [4:0] line, input logic [7:0] choice);
    if (|choice[2:0]) begin
      return line - 5'd1;
    end else if (|choice[7:5]) begin
      return line + 5'd1;
    end
    return line;
  endfunction

  // Step the column left or right of the chosen row's column
  function automatic logic [7:0] col_of(input logic [7:0] col, input logic [7:0] choice);
    if (choice[0] || choice[3] || choice[5]) begin
      return col - 8'd1;
    end else if (choice[2] || choice[4] || choice[7]) begin
      return col + 8'd1;
    end
    return col;
  endfunction

  // Take the column of the chosen row at the radial index of the pixel
  function automatic logic [7:0] row_col(input logic [7:0] col, input logic [7:0] up,
                                         input logic [7:0] down, input logic [7:0] choice);
    if (|choice[2:0]) begin
      return up;
    end else if (|choice[7:5]) begin
      return down;
    end
    return col;
  endfunction

  // Find the weak and strong neighbours, which the step marks
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      member[i] = nbr_inside[i] & (nbr_byte[8*i+7] ^ nbr_byte[8*i+6]);
      member_strong[i] = nbr_inside[i] & nbr_byte[8*i+7] & ~nbr_byte[8*i+6];
    end
  end

  // Split off the first neighbour already, to keep the fourth cycle short
  always_ff @(posedge clk) begin
    if (capture) begin
      found        <= member;
      found_lowest <= lowest(member);
      found_rest   <= member & ~lowest(member);
      found_centre <= centre_new;
    end
  end

  // Note a strong pixel among the marked ones
  always_ff @(posedge clk) begin
    if (region_start) begin
      has_strong <= 1'b0;
    end else if (capture && ((|member_strong) || (centre_new && centre_strong))) begin
      has_strong <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_any  <= 1'b0;
      found_more <= 1'b0;
    end else if (capture) begin
      found_any  <= |member;
      found_more <= |(member & ~lowest(member));
    end
  end

  // Push the visited pixel, or take the next neighbour from the top entry
  assign full       = top_valid & (below == 6'd63);
  assign pop        = advance & ~take_new & top_valid & top_single;
  assign take_new   = found_any & ~full;
  assign skip       = found_any & full;
  assign top_lowest = lowest(top_mask);
  assign top_rest   = top_mask & ~top_lowest;
  assign push       = advance & take_new & found_more & top_valid;

  assign found_base      = row_col(step_col, col_up, col_down, found_lowest);
  assign found_next_line = line_of(step_line, found_lowest);
  assign found_next_col  = col_of(found_base, found_lowest);

  // Prepare the top entry's next pixel and the stack depths ahead of time.
  // The stack changes only in the fourth cycle of a step, and these are
  // current again two cycles later, before the next step needs them. The
  // columns above and below come from the shifts of the top entry's line.
  always_ff @(posedge clk) begin
    top_line_up   <= top_line - 5'd1;
    top_line_down <= top_line + 5'd1;
    top_col_up    <= {top_col[7:2] + top_shift_up, top_col[1:0]};
    top_col_down  <= {top_col[7:2] - top_shift_down, top_col[1:0]};
    top_single    <= ~(|top_rest);
    below_empty   <= below == 6'd0;
    below_more    <= below + 6'd1;
    below_less    <= (below == 6'd0) ? 6'd0 : below - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (|top_lowest[2:0]) begin
      top_next_line <= top_line_up;
    end else if (|top_lowest[7:5]) begin
      top_next_line <= top_line_down;
    end else begin
      top_next_line <= top_line;
    end
    top_next_col <= col_of(top_base, top_lowest);
  end

  assign top_base   = row_col(top_col, top_col_up, top_col_down, top_lowest);
  assign next_valid = take_new | top_valid;
  assign next_line  = take_new ? found_next_line : top_next_line;
  assign next_col   = take_new ? found_next_col : top_next_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
      below     <= 6'd0;
      overflow  <= 1'b0;
    end else if (region_start) begin
      top_valid <= 1'b0;
      below     <= 6'd0;
      overflow  <= 1'b0;
    end else begin
      if (push) begin
        below <= below_more;
      end else if (pop && !below_empty) begin
        below <= below_less;
      end
      if (advance && take_new && found_more) begin
        top_valid <= 1'b1;
      end else if (pop && below_empty) begin
        top_valid <= 1'b0;
      end
      if (advance && skip) begin
        overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && take_new && found_more) begin
      top_line <= step_line;
      top_col  <= step_col;
      top_mask <= found_rest;
    end else if (pop && !below_empty) begin
      {top_line, top_col, top_mask} <= stack_word;
    end else if (advance && !take_new && !top_single) begin
      top_mask <= top_rest;
    end
  end

  // Read the entry below the top ahead of a pop.
  // The stack changes only in the fourth cycle of a step, so the word is
  // current again by the next one.
  always_ff @(posedge clk) begin
    if (!below_empty) begin
      stack_word <= stack[below_less];
    end
  end

  // Clock the stack entries only on a push
  clock_gate u_stack_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    if (push) begin
      stack[below] <= {top_line, top_col, top_mask};
    end
  end

  // Sort the marks of the step by row and column
  assign marks_up     = found[2:0];
  assign marks_mid    = {found[4], found_centre, found[3]};
  assign marks_down   = found[7:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tally_valid <= 1'b0;
      row_valid   <= 3'd0;
    end else if (region_start) begin
      tally_valid <= 1'b0;
      row_valid   <= 3'd0;
    end else if (advance) begin
      tally_valid <= found_any | found_centre;
      row_valid   <= {|marks_down, |marks_mid, |marks_up};
    end else begin
      tally_valid <= 1'b0;
      row_valid   <= {1'b0, row_valid[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tally_add <= count_marks(found) + 4'(found_centre);

      if (|marks_up) begin
        tally_line_first <= step_line - 5'd1;
      end else if (|marks_mid) begin
        tally_line_first <= step_line;
      end else begin
        tally_line_first <= step_line + 5'd1;
      end

      if (|marks_down) begin
        tally_line_last <= step_line + 5'd1;
      end else if (|marks_mid) begin
        tally_line_last <= step_line;
      end else begin
        tally_line_last <= step_line - 5'd1;
      end

      row_line[0] <= step_line - 5'd1;
      row_line[1] <= step_line;
      row_line[2] <= step_line + 5'd1;
      row_low[0]  <= marks_up[0] ? col_up - 8'd1 : (marks_up[1] ? col_up : col_up + 8'd1);
      row_low[1]  <= marks_mid[0] ? step_col - 8'd1 : (marks_mid[1] ? step_col : step_col + 8'd1);
      row_low[2]  <= marks_down[0] ? col_down - 8'd1 : (marks_down[1] ? col_down : col_down + 8'd1);
      row_high[0] <= marks_up[2] ? col_up + 8'd1 : (marks_up[1] ? col_up : col_up - 8'd1);
      row_high[1] <= marks_mid[2] ? step_col + 8'd1 : (marks_mid[1] ? step_col : step_col - 8'd1);
      row_high[2] <= marks_down[2] ? col_down + 8'd1 : (marks_down[1] ? col_down : col_down - 8'd1);
    end else begin
      row_line[0] <= row_line[1];
      row_line[1] <= row_line[2];
      row_low[0]  <= row_low[1];
      row_low[1]  <= row_low[2];
      row_high[0] <= row_high[1];
      row_high[1] <= row_high[2];
    end
  end

  // Count the pixels and bound the region
  always_ff @(posedge clk) begin
    if (region_start) begin
      pixels     <= 14'd0;
      line_first <= 5'd31;
      line_last  <= 5'd0;
    end else if (tally_valid) begin
      pixels <= pixels + 14'(tally_add);
      if (tally_line_first < line_first) begin
        line_first <= tally_line_first;
      end
      if (tally_line_last > line_last) begin
        line_last <= tally_line_last;
      end
    end
  end

  // Keep the column range on the first and on the last line
  always_ff @(posedge clk) begin
    if (region_start) begin
      first_line <= 5'd31;
      first_low  <= 8'd255;
      first_high <= 8'd0;
      last_line  <= 5'd0;
      last_low   <= 8'd255;
      last_high  <= 8'd0;
    end else if (row_valid[0]) begin
      if (row_line[0] < first_line) begin
        first_line <= row_line[0];
        first_low  <= row_low[0];
        first_high <= row_high[0];
      end else if (row_line[0] == first_line) begin
        if (row_low[0] < first_low) begin
          first_low <= row_low[0];
        end
        if (row_high[0] > first_high) begin
          first_high <= row_high[0];
        end
      end
      if (row_line[0] > last_line) begin
        last_line <= row_line[0];
        last_low  <= row_low[0];
        last_high <= row_high[0];
      end else if (row_line[0] == last_line) begin
        if (row_low[0] < last_low) begin
          last_low <= row_low[0];
        end
        if (row_high[0] > last_high) begin
          last_high <= row_high[0];
        end
      end
    end
  end

  // Look up one row a cycle in the line table, which answers two cycles later
  assign table_line = row_line[0];

  // Keep the window bases of the first and the last line
  //
  // A row's line is in the table's address register (table_at) one cycle after the row
  // is compared, when the first and last lines already include it. Its base reaches
  // look_base two cycles after that.
  always_ff @(posedge clk) begin
    base_first_hit  <= fetch_valid & (table_at == first_line);
    base_last_hit   <= fetch_valid & (table_at == last_line);
    base_first_load <= base_first_hit;
    base_last_load  <= base_last_hit;
  end

  always_ff @(posedge clk) begin
    if (base_first_load) begin
      base_first <= look_base[5:0];
    end
    if (base_last_load) begin
      base_last <= look_base[5:0];
    end
  end

  // Give the ranges on the first and last lines as radial indices, modulo 256
  assign first_low_index  = {base_first + first_low[7:2], first_low[1:0]};
  assign first_high_index = {base_first + first_high[7:2], first_high[1:0]};
  assign last_low_index   = {base_last + last_low[7:2], last_low[1:0]};
  assign last_high_index  = {base_last + last_high[7:2], last_high[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      read_valid  <= 1'b0;
      look_valid  <= 1'b0;
      sum_valid   <= 1'b0;
    end else if (region_start) begin
      fetch_valid <= 1'b0;
      read_valid  <= 1'b0;
      look_valid  <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      fetch_valid <= row_valid[0];
      read_valid  <= fetch_valid;
      look_valid  <= read_valid;
      sum_valid   <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_low   <= row_low[0];
    fetch_high  <= row_high[0];
    read_low    <= fetch_low;
    read_high   <= fetch_high;
    look_base   <= table_base;
    look_offset <= table_offset;
    look_low    <= read_low;
    look_high   <= read_high;
  end

  // Turn columns into radial indices and depths
  always_ff @(posedge clk) begin
    sum_min   <= {look_base, 2'b00} + 11'(look_low);
    sum_max   <= {look_base, 2'b00} + 11'(look_high);
    sum_depth <= {1'b0, look_offset} - {1'b0, look_low, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (region_start) begin
      radial_min <= 11'd2047;
      radial_max <= 11'd0;
      depth      <= 11'h400;
    end else if (sum_valid) begin
      if (sum_min < radial_min) begin
        radial_min <= sum_min;
      end
      if (sum_max > radial_max) begin
        radial_max <= sum_max;
      end
      if (signed'(sum_depth) > signed'(depth)) begin
        depth <= sum_depth;
      end
    end
  end

  assign busy = tally_valid | (|row_valid) | fetch_valid | read_valid | look_valid | sum_valid;

endmodule
