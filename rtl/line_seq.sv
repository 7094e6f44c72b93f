// Line and row sequencer

module line_seq
  import edc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  cfg_t             cfg,
  input  logic             word_valid,
  input  logic [31:0]      word_data,
  input  logic             word_first,
  input  logic             word_user,
  input  logic             word_end,
  input  logic             word_good,
  input  logic             error_valid,
  input  logic [8:0]       error_beats,
  input  logic             error_long,
  input  logic             pix_busy,
  input  logic             line_open,
  input  logic [19:0]      first_tracked_line,
  input  logic [11:0]      first_tracked_scan,
  output logic             release_hold,
  output logic             read_enable,
  output logic             read_clock_enable,
  output logic [8:0]       read_address,
  output logic [5:0]       write_enable,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data,
  output logic             row_word_valid,
  output logic [8:0]       row_word,
  output logic [31:0]      row_own_data,
  output logic             row_commit,
  output logic [20:0]      row_select,
  output line_info_t       row_info,
  output logic             raw_valid,
  output logic [8:0]       raw_word,
  output logic [31:0]      raw_data,
  output logic             line_end,
  output logic             line_good,
  output line_info_t       line_info,
  output logic             seq_rec_valid,
  input  logic             seq_rec_ready,
  output record_t          seq_rec_data,
  output logic             scan_active,
  output logic [11:0]      scan_number,
  output logic             rows_pending,
  output logic             scan_start,
  output logic             good_line,
  output logic             scan_started,
  output logic             line_error,
  output logic             idle_close,
  output cfg_t             line_cfg,
  output cfg_t [3:0]       scan_cfg,
  output logic             active
);

  // Scan state
  logic        scan_open;
  logic [19:0] line_count;
  logic [19:0] length_limit;
  logic [19:0] length_last;
  logic        scan_full;
  logic [19:0] idle_limit;
  logic [19:0] idle_count;
  logic        idle_end;
  logic        idle_reached;
  logic        idle_quiet;
  logic        idle_done;

  // Good-line position and history of the last lines
  logic [2:0]  write_buffer;
  logic [2:0]  good_slot;
  logic [1:0]  lag;
  logic        lost_oldest;
  logic [6:1]  first_line;
  logic [3:1]  last_line;
  logic [11:0] history_scan  [1:3];
  logic [19:0] history_index [1:3];

  // Context of the line in progress
  logic        context_starts;
  logic [11:0] context_scan;
  logic [19:0] context_index;
  logic [2:0]  context_slot;

  // Slot state
  logic        slot_active;
  logic        slot_input;
  logic        slot_open;
  logic [8:0]  slot_word;

  // Word cycle decisions
  logic        start_input;
  logic        start_flush;
  logic        step;
  logic        step_start;
  logic [8:0]  step_word;
  logic        step_last;
  logic        slot_end;
  logic        line_wrong;
  logic        next_scan_end;
  logic        length_end;
  logic        wrong_end;
  logic        row_done;
  logic        any_end;
  logic [1:0]  end_reason;
  logic [19:0] count_plus_one;

  // Pipeline, stage 1
  logic        p1_valid;
  logic [8:0]  p1_word;
  logic [31:0] p1_data;
  logic        p1_input;
  logic        p1_start;
  logic        p1_start_input;
  logic        p1_commit;
  logic [5:0]  p1_write;
  logic        p1_end;
  logic        p1_good;
  logic        p1_length_end;

  // Pipeline, stage 2
  logic        p2_valid;
  logic [8:0]  p2_word;
  logic [31:0] p2_data;
  logic        p2_start;
  logic        p2_commit;

  // Row chosen for the slot
  logic        choice_ended;
  logic [2:0]  choice_last;
  logic [2:0]  choice_first;
  logic        choice_eligible;
  line_info_t  choice_info;
  logic [19:0] end_lines;
  logic signed [4:0] offset [0:6];
  logic [2:0]  distance [0:6];
  logic        row_valid;
  logic        row_own;
  logic [1:0]  row_lag;
  logic [2:0]  row_low;
  logic [2:0]  row_high;
  line_info_t  row_next_info;
  logic [20:0] select_next;
  logic        row_live;

  // Record queue
  logic [43:0] record_entry [0:3];
  logic [1:0]  record_write;
  logic [1:0]  record_read;
  logic [2:0]  record_count;
  logic        push_end;
  logic        push_error;
  logic [43:0] end_entry;
  logic [43:0] error_entry;
  logic [43:0] end_record;
  logic [43:0] error_record;
  logic [19:0] end_tracked_line;
  logic [11:0] end_tracked_scan;
  logic        end_tracked;
  logic [19:0] end_first_line;
  logic [19:0] record_first_line [0:3];
  logic        pop;
  logic [43:0] head;

  // Track the settings, with their lower limits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_limit <= 20'd4;
      length_last  <= 20'd3;
      idle_limit   <= 20'd16;
    end else begin
      length_limit <= (cfg.scan_length < 20'd4) ? 20'd4 : cfg.scan_length;
      length_last  <= length_limit - 20'd1;
      idle_limit   <= (cfg.idle_cycles < 20'd16) ? 20'd16 : cfg.idle_cycles;
    end
  end

  // Keep the settings of the last good line, and those of the last four scans by scan number.
  // A commit is copied at the first beat of a scan, so the units behind the sequencer take the
  // settings of their own line or row from here and not from the shadow registers.
  always_ff @(posedge clk) begin
    if (word_valid & word_good) begin
      line_cfg                    <= cfg;
      scan_cfg[context_scan[1:0]] <= cfg;
    end
  end

  // Flag ahead of time that the next good line fills the scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_full <= 1'b0;
    end else begin
      scan_full <= (line_count == length_last);
    end
  end

  // Decide the slot step of this cycle
  assign start_input = word_valid & word_first;
  assign start_flush = ~slot_active & rows_pending & ~pix_busy & ~word_valid;
  assign step_start  = start_input | start_flush;
  assign step        = step_start
                     | (slot_active & ~start_input & (~slot_input | ~slot_open | word_valid));
  assign step_word   = step_start ? 9'd0 : slot_word;
  assign step_last   = step & (step_word == 9'd511);
  assign slot_end    = step_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_input  <= 1'b0;
      slot_open   <= 1'b0;
      slot_word   <= 9'd0;
    end else begin
      if (step) begin
        slot_word <= step_word + 9'd1;
      end
      if (start_input) begin
        slot_active <= 1'b1;
        slot_input  <= 1'b1;
        slot_open   <= 1'b1;
      end else if (start_flush) begin
        slot_active <= 1'b1;
        slot_input  <= 1'b0;
        slot_open   <= 1'b0;
      end else if (slot_end) begin
        slot_active <= 1'b0;
      end else if (word_valid & word_end) begin
        slot_open <= 1'b0;
      end
    end
  end

  // Apply the scan rules at the first and the last word of a line
  assign line_wrong     = word_valid & word_end & ~word_good;
  assign next_scan_end  = start_input & word_user & scan_open;
  assign count_plus_one = line_count + 20'd1;
  assign length_end     = word_valid & word_good & ~context_starts & scan_full;
  assign wrong_end      = line_wrong & scan_open;
  assign idle_end       = scan_open & idle_quiet & idle_reached;
  assign any_end        = next_scan_end | length_end | wrong_end | idle_end;

  always_comb begin
    if (length_end) begin
      end_reason = END_LENGTH;
    end else if (idle_end) begin
      end_reason = END_IDLE;
    end else if (next_scan_end) begin
      end_reason = END_NEXT_SCAN;
    end else begin
      end_reason = END_WRONG;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_starts <= 1'b0;
      context_scan   <= 12'd0;
      context_index  <= 20'd0;
      context_slot   <= 3'd0;
    end else if (start_input) begin
      context_starts <= word_user | ~scan_open;
      context_scan   <= next_scan_end ? scan_number + 12'd1 : scan_number;
      context_index  <= (word_user | ~scan_open) ? 20'd0 : line_count;
      context_slot   <= good_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_open   <= 1'b0;
      scan_number <= 12'd0;
      line_count  <= 20'd0;
    end else begin
      if (any_end) begin
        scan_open   <= 1'b0;
        scan_number <= scan_number + 12'd1;
      end else if (word_valid & word_good & context_starts) begin
        scan_open <= 1'b1;
      end
      if (word_valid & word_good) begin
        line_count <= context_starts ? 20'd1 : count_plus_one;
      end
    end
  end

  // Count quiet cycles between lines, with or without a scan
  assign idle_quiet = ~pix_busy & ~line_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 20'd0;
    end else if (~idle_quiet) begin
      idle_count <= 20'd0;
    end else if (~idle_reached) begin
      idle_count <= idle_count + 20'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_reached <= 1'b0;
    end else begin
      idle_reached <= idle_quiet & (idle_count >= idle_limit);
    end
  end

  // Pulse once per idle stretch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_done  <= 1'b0;
      idle_close <= 1'b0;
    end else begin
      idle_close <= idle_quiet & idle_reached & ~idle_done;
      if (~idle_quiet) begin
        idle_done <= 1'b0;
      end else if (idle_reached) begin
        idle_done <= 1'b1;
      end
    end
  end

  // Decide whether the slot completes its row
  assign row_done = row_valid & (~row_own | (word_valid & word_good));

  // Advance the good-line position and the history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 3'd0;
      good_slot    <= 3'd0;
      lag          <= 2'd0;
      lost_oldest  <= 1'b0;
      first_line   <= '0;
      last_line    <= '0;
      for (int k = 1; k <= 3; k++) begin
        history_scan[k]  <= 12'd0;
        history_index[k] <= 20'd0;
      end
    end else begin
      if (word_valid & word_good) begin
        write_buffer     <= (write_buffer == 3'd5) ? 3'd0 : write_buffer + 3'd1;
        good_slot        <= good_slot + 3'd1;
        lost_oldest      <= 1'b0;
        first_line       <= {first_line[5:1], context_starts};
        last_line        <= {last_line[2:1], length_end};
        history_scan[1]  <= context_scan;
        history_index[1] <= context_index;
        for (int k = 2; k <= 3; k++) begin
          history_scan[k]  <= history_scan[k-1];
          history_index[k] <= history_index[k-1];
        end
      end else begin
        if (line_wrong) begin
          lost_oldest <= 1'b1;
        end
        if (next_scan_end | wrong_end | idle_end) begin
          last_line[1] <= 1'b1;
        end
      end
      if (slot_end) begin
        lag <= lag + {1'b0, word_valid & word_good} - {1'b0, row_done};
      end
    end
  end

  // Find waiting rows of ended scans
  always_comb begin
    choice_ended = 1'b0;
    choice_last  = 3'd0;
    for (int k = 1; k <= 3; k++) begin
      if ((k <= lag) && last_line[k]) begin
        choice_ended = 1'b1;
        choice_last  = 3'(k);
      end
    end
  end

  assign rows_pending = choice_ended;

  // Find the first line of the row's scan
  always_comb begin
    choice_first = lost_oldest ? 3'd5 : 3'd6;
    for (int k = 5; k >= 1; k--) begin
      if ((k >= lag) && first_line[k]) begin
        choice_first = 3'(k);
      end
    end
  end

  // Pick the history entry of the oldest waiting row
  always_comb begin
    case (lag)
      2'd3: begin
        choice_info.scan  = history_scan[3];
        choice_info.line  = history_index[3];
        choice_info.first = first_line[3];
        choice_info.last  = last_line[3];
      end
      2'd2: begin
        choice_info.scan  = history_scan[2];
        choice_info.line  = history_index[2];
        choice_info.first = first_line[2];
        choice_info.last  = last_line[2];
      end
      default: begin
        choice_info.scan  = history_scan[1];
        choice_info.line  = history_index[1];
        choice_info.first = first_line[1];
        choice_info.last  = last_line[1];
      end
    endcase
    choice_info.slot = good_slot - {1'b0, lag};
  end

  assign choice_eligible = (lag != 2'd0) & (choice_ended | (p1_start_input & (lag == 2'd3)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid     <= 1'b0;
      row_own       <= 1'b0;
      row_lag       <= 2'd0;
      row_low       <= 3'd0;
      row_high      <= 3'd0;
      row_next_info <= '0;
    end else if (p1_start) begin
      row_valid     <= choice_eligible;
      row_own       <= ~choice_ended;
      row_lag       <= lag;
      row_low       <= choice_ended ? choice_last : 3'd0;
      row_high      <= choice_first;
      row_next_info <= choice_info;
    end
  end

  // Clamp each window offset and name its source, 6 for the incoming word
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      offset[i] = $signed({3'b000, row_lag}) + 5'sd3 - 5'(i);
      if (offset[i] < $signed({2'b00, row_low})) begin
        distance[i] = row_low;
      end else if (offset[i] > $signed({2'b00, row_high})) begin
        distance[i] = row_high;
      end else begin
        distance[i] = offset[i][2:0];
      end
      if (distance[i] == 3'd0) begin
        select_next[3*i +: 3] = 3'd6;
      end else if (write_buffer >= distance[i]) begin
        select_next[3*i +: 3] = write_buffer - distance[i];
      end else begin
        select_next[3*i +: 3] = write_buffer + 3'd6 - distance[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select <= '0;
      row_info   <= '0;
      row_live   <= 1'b0;
    end else if (p2_start) begin
      row_select <= select_next;
      row_info   <= row_next_info;
      row_live   <= row_valid;
    end
  end

  // Move words down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid       <= 1'b0;
      p1_input       <= 1'b0;
      p1_start       <= 1'b0;
      p1_start_input <= 1'b0;
      p1_commit      <= 1'b0;
      p1_write       <= '0;
      p1_end         <= 1'b0;
      p2_valid       <= 1'b0;
      p2_start       <= 1'b0;
      p2_commit      <= 1'b0;
      write_enable   <= '0;
      row_word_valid <= 1'b0;
      row_commit     <= 1'b0;
    end else begin
      p1_valid       <= step;
      p1_input       <= word_valid;
      p1_start       <= step_start;
      p1_start_input <= start_input;
      p1_commit      <= slot_end & row_done;
      p1_end         <= word_valid & word_end;
      for (int b = 0; b < 6; b++) begin
        p1_write[b] <= word_valid & (write_buffer == 3'(b));
      end
      p2_valid       <= p1_valid;
      p2_start       <= p1_start;
      p2_commit      <= p1_commit;
      write_enable   <= p1_write;
      row_word_valid <= p2_valid & (p2_start ? row_valid : row_live);
      row_commit     <= p2_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      p1_word <= step_word;
    end
    if (word_valid) begin
      p1_data <= word_data;
    end
    if (p1_valid) begin
      p2_word <= p1_word;
      p2_data <= p1_data;
    end
    if (p2_valid) begin
      row_word     <= p2_word;
      row_own_data <= p2_data;
    end
  end

  assign read_enable       = p1_valid;
  assign read_clock_enable = p1_valid | p2_valid;
  assign read_address      = p1_word;
  assign write_address     = p2_word;
  assign write_data        = p2_data;

  // Give the raw line to the edge locator
  assign raw_valid = p1_input;
  assign raw_word  = p1_word;
  assign raw_data  = p1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_good       <= 1'b0;
      p1_length_end <= 1'b0;
      line_end      <= 1'b0;
      line_good     <= 1'b0;
      line_info     <= '0;
    end else begin
      p1_good       <= word_valid & word_good;
      p1_length_end <= length_end;
      line_end      <= p1_end;
      if (p1_end) begin
        line_good       <= p1_good;
        line_info.scan  <= context_scan;
        line_info.line  <= context_index;
        line_info.first <= context_starts;
        line_info.last  <= p1_length_end;
        line_info.slot  <= context_slot;
      end
    end
  end

  // Raise the status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_line    <= 1'b0;
      scan_started <= 1'b0;
      line_error   <= 1'b0;
      release_hold <= 1'b0;
    end else begin
      good_line    <= word_valid & word_good;
      scan_started <= word_valid & word_good & context_starts;
      line_error   <= line_wrong;
      release_hold <= slot_end & slot_input & ~slot_open;
    end
  end

  assign scan_start  = start_input & (word_user | ~scan_open);
  assign scan_active = scan_open | (slot_active & slot_input & context_starts);

  // Queue scan end and line error records in the order made
  assign end_lines   = length_end ? length_limit : line_count;
  assign end_entry   = {1'b0, scan_number, end_lines, end_reason, 9'd0};
  assign error_entry = {1'b1, context_scan, context_index, error_beats, error_long, 1'b0};
  assign pop         = seq_rec_valid & seq_rec_ready;

  // Register the records before queueing them, to keep the scan rules off the queue's path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_end   <= 1'b0;
      push_error <= 1'b0;
    end else begin
      push_end   <= any_end;
      push_error <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (any_end) begin
      end_record       <= end_entry;
      end_tracked_line <= first_tracked_line;
      end_tracked_scan <= first_tracked_scan;
    end
    if (error_valid) begin
      error_record <= error_entry;
    end
  end

  // Drop a tracked line that belongs to another scan or lies past the scan's last line.
  // The predictor may finish the scan's last line after the end, and that line's forecast is for the next scan.
  assign end_tracked    = (end_tracked_scan == end_record[42:31]) & (end_tracked_line != end_record[30:11]);
  assign end_first_line = end_tracked ? end_tracked_line : '1;

  always_ff @(posedge clk) begin
    if (push_end) begin
      record_entry[record_write]      <= end_record;
      record_first_line[record_write] <= end_first_line;
    end
    if (push_error) begin
      record_entry[record_write + 2'(push_end)]      <= error_record;
      record_first_line[record_write + 2'(push_end)] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 2'd0;
      record_read  <= 2'd0;
      record_count <= 3'd0;
    end else begin
      record_write <= record_write + 2'(push_end) + 2'(push_error);
      record_read  <= record_read + 2'(pop);
      record_count <= record_count + 3'(push_end) + 3'(push_error) - 3'(pop);
    end
  end

  assign head          = record_entry[record_read];
  assign seq_rec_valid = (record_count != 3'd0);
  assign seq_rec_data  = {record_first_line[record_read], 44'd0, head[43] ? REC_LINE_ERROR : REC_SCAN_END, head[42:0], 17'd0};

  // Keep the clock running while anything can change
  assign active = word_valid | error_valid | slot_active | p1_valid | p2_valid | row_word_valid | scan_open
                | (lag != 2'd0) | push_end | push_error | seq_rec_valid | line_end | good_line | line_error
                | release_hold | ~idle_done | idle_close;

  // Check the slot and queue invariants
  assert property (@(posedge clk) disable iff (!rst_n)
    !word_valid || word_first || (slot_active && slot_input && slot_open));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_end && (lag == 2'd3) && word_valid && word_good && !row_done));

  assert property (@(posedge clk) disable iff (!rst_n)
    !p1_start || p1_start_input || choice_eligible);

  assert property (@(posedge clk) disable iff (!rst_n)
    (record_count + 3'(push_end) + 3'(push_error)) <= 3'd4);

endmodule
